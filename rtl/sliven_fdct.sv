// Forward transform

module sliven_fdct
  import sliven_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bf_valid,
  input  logic [2:0]            bf_row,
  input  logic [127:0]          bf_data,
  input  logic [TAG_BITS-1:0]   bf_tag,
  output logic                  cf_valid,
  output logic [3:0]            cf_phase,
  output logic [16*LANES-1:0]   cf_data,
  output logic [TAG_BITS-1:0]   cf_tag,
  output logic                  busy
);

  typedef struct packed {
    logic                valid;
    logic [2:0]          index;
    logic [TAG_BITS-1:0] tag;
  } beat_t;

  // Run the row pass
  logic [63:0] row_sums;

  sliven_fdct_pass u_row_pass (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(bf_valid),
    .values(bf_data),
    .sums(row_sums)
  );

  // Track the rows through the pass
  beat_t row_multiply;
  beat_t row_even;
  logic  enable_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_multiply <= '0;
      row_even <= '0;
      enable_load <= 1'b0;
    end else begin
      row_multiply.valid <= bf_valid;
      row_multiply.index <= bf_row;
      row_multiply.tag <= bf_tag;
      row_even <= row_multiply;
      enable_load <= row_multiply.valid || row_even.valid;
    end
  end

  // Hold the even outputs for a clock
  logic        even_clk;
  logic [63:0] even_sums;
  logic [15:0] row_values [8];

  sliven_clock_gate u_even_gate (
    .clk(clk),
    .enable(row_even.valid),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk)
    even_sums <= row_sums;

  for (genvar m = 0; m < 4; m++) begin : g_row_value
    assign row_values[2*m] = even_sums[16*m +: 16];
    assign row_values[2*m+1] = row_sums[16*m +: 16];
  end

  // Track the blocks in the transpose
  // A block leaves only while the next one enters, so each entering row reads out one column
  // of the block before it.
  logic                shift_across;
  logic                held_valid;
  logic [TAG_BITS-1:0] held_tag;
  logic                leaving_valid;
  beat_t               column_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_across <= 1'b0;
      held_valid <= 1'b0;
      held_tag <= '0;
      leaving_valid <= 1'b0;
      column_load <= '0;
    end else begin
      column_load.valid <= row_even.valid && (row_even.index == 3'd0 ? held_valid : leaving_valid);
      column_load.index <= row_even.index;
      column_load.tag <= held_tag;
      if (row_even.valid && row_even.index == 3'd0) begin
        shift_across <= !shift_across;
        leaving_valid <= held_valid;
        held_valid <= 1'b1;
        held_tag <= row_even.tag;
      end
    end
  end

  // Decode the write enables a clock ahead
  // The direction toggles on the edge that loads the enables of a block's first row, so the
  // decode takes the direction as it will be after that edge.
  logic across_next;
  logic enable_clk;

  assign across_next = shift_across ^ (row_even.index == 3'd0);

  // Clock the enables where they load and in the clock after, which clears them.
  sliven_clock_gate u_enable_gate (
    .clk(clk),
    .enable(enable_load),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  // Write and read the transpose in place
  // Shifting across, row k of a block is written into column k, and shifting up into row k.
  // Each beat reads its line before the write replaces it, so the column that leaves belongs
  // to the block before.
  logic [15:0] transpose [8][8];
  logic [15:0] leaving [8];

  for (genvar i = 0; i < 8; i++) begin : g_cell_row
    for (genvar j = 0; j < 8; j++) begin : g_cell
      localparam logic [2:0] ROW = 3'(i);
      localparam logic [2:0] COLUMN = 3'(j);
      logic        write_enable;
      logic        write_across;
      logic        write_up;
      logic        cell_clk;
      logic [15:0] value;

      always_ff @(posedge enable_clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable <= 1'b0;
        end else begin
          write_enable <= row_even.valid && row_even.index == (across_next ? COLUMN : ROW);
        end
      end

      sliven_clock_gate u_cell_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(cell_clk)
      );

      // Hold the data pins at zero outside the write, because the row values change every
      // clock and a flip-flop draws power on each change at its data pin, clocked or not.
      assign write_across = write_enable && shift_across;
      assign write_up = write_enable && !shift_across;

      always_ff @(posedge cell_clk)
        value <= ({16{write_across}} & row_values[i]) | ({16{write_up}} & row_values[j]);

      assign transpose[i][j] = value;
    end

    assign leaving[i] = shift_across ? transpose[i][column_load.index] : transpose[column_load.index][i];
  end

  // Register the leaving column
  // The read multiplexer and the column pass's butterfly do not fit in one clock together.
  logic [127:0] column_values;
  beat_t        column_read;
  logic [127:0] read_values;

  for (genvar k = 0; k < 8; k++) begin : g_column_value
    assign column_values[16*k +: 16] = leaving[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_read <= '0;
    end else begin
      column_read <= column_load;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_read
    logic        read_clk;
    logic [63:0] value;

    sliven_clock_gate u_read_gate (
      .clk(clk),
      .enable(column_load.valid),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk)
      value <= column_values[64*half +: 64];

    assign read_values[64*half +: 64] = value;
  end

  // Run the column pass on the registered column
  logic [63:0] column_sums;

  sliven_fdct_pass u_column_pass (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(column_read.valid),
    .values(read_values),
    .sums(column_sums)
  );

  // Track the columns through the pass
  beat_t column_multiply;
  beat_t column_even;
  logic  coefficient_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_multiply <= '0;
      column_even <= '0;
      coefficient_load <= 1'b0;
      cf_valid <= 1'b0;
      cf_phase <= 4'd0;
      cf_tag <= '0;
    end else begin
      column_multiply <= column_read;
      column_even <= column_multiply;
      coefficient_load <= column_multiply.valid || column_even.valid;
      cf_valid <= coefficient_load;
      if (column_even.valid) begin
        cf_phase <= {column_even.index, 1'b0};
        cf_tag <= column_even.tag;
      end else begin
        cf_phase[0] <= 1'b1;
      end
    end
  end

  // Send even rows of the column in one clock and odd rows in the next
  logic coefficient_clk;

  sliven_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(coefficient_load),
    .test_enable(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk)
    cf_data <= column_sums;

  assign busy = row_multiply.valid || row_even.valid || enable_load || column_load.valid || column_read.valid
    || column_multiply.valid || column_even.valid || coefficient_load || cf_valid || (held_valid && !held_tag[TAG_FLUSH]);

endmodule
