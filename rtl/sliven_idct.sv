// Inverse transform

module sliven_idct
  import sliven_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                gl_valid,
  input  logic [3:0]          gl_phase,
  input  logic [16*LANES-1:0] gl_data,
  input  logic [TAG_BITS-1:0] gl_tag,
  output logic                ix_valid,
  output logic [2:0]          ix_row,
  output logic [127:0]        ix_data,
  output logic [TAG_BITS-1:0] ix_tag,
  output logic                busy
);

  // block tags
  logic input_tag_clk;
  logic entering_tag_clk;
  logic held_tag_clk;
  logic [TAG_BITS-1:0] input_tag;
  logic [TAG_BITS-1:0] entering_tag;
  logic [TAG_BITS-1:0] held_tag;

  // column pass control
  logic column_valid1;
  logic column_odd1;
  logic column_head1;
  logic column_tail1;
  logic column_even2;
  logic column_odd2;
  logic column_tail2;
  logic column_odd3;
  logic column_tail3;
  logic [2:0] column_index1;
  logic [2:0] column_index2;
  logic [2:0] column_index3;
  logic enable_load;
  logic vertical;

  // row pass control
  logic held_real;
  logic row_load;
  logic row_valid1;
  logic row_odd1;
  logic row_even2;
  logic row_odd2;
  logic row_odd3;
  logic [2:0] row_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid1 <= 1'b0;
      column_odd1 <= 1'b0;
      column_head1 <= 1'b0;
      column_tail1 <= 1'b0;
      column_even2 <= 1'b0;
      column_odd2 <= 1'b0;
      column_tail2 <= 1'b0;
      column_odd3 <= 1'b0;
      column_tail3 <= 1'b0;
      column_index1 <= 3'd0;
      column_index2 <= 3'd0;
      column_index3 <= 3'd0;
      enable_load <= 1'b0;
      vertical <= 1'b0;
      held_real <= 1'b0;
      row_load <= 1'b0;
      row_valid1 <= 1'b0;
      row_odd1 <= 1'b0;
      row_even2 <= 1'b0;
      row_odd2 <= 1'b0;
      row_odd3 <= 1'b0;
      row_count <= 3'd0;
      ix_valid <= 1'b0;
    end else begin
      column_valid1 <= gl_valid;
      column_odd1 <= gl_valid && gl_phase[0];
      column_head1 <= gl_valid && gl_phase == 4'd0;
      column_tail1 <= gl_valid && gl_phase == 4'd15;
      column_even2 <= column_valid1 && !column_odd1;
      column_odd2 <= column_odd1;
      column_tail2 <= column_tail1;
      column_odd3 <= column_odd2;
      column_tail3 <= column_tail2;
      column_index1 <= gl_phase[3:1];
      column_index2 <= column_index1;
      column_index3 <= column_index2;
      enable_load <= column_odd1 || column_odd2;
      vertical <= vertical ^ column_tail3;
      // The transpose holds a real block from its last column until the next block has pushed it out.
      if (column_tail2) begin
        held_real <= !entering_tag[TAG_FLUSH];
      end
      row_load <= (column_even2 || column_odd2) && held_real;
      row_valid1 <= row_load;
      row_odd1 <= row_load && column_odd3;
      row_even2 <= row_valid1 && !row_odd1;
      row_odd2 <= row_odd1;
      row_odd3 <= row_odd2;
      row_count <= row_count + {2'd0, row_odd3};
      ix_valid <= row_odd3;
    end
  end

  // follow the tag from the input to the transpose
  sliven_clock_gate u_input_tag_gate (
    .clk(clk),
    .enable(gl_valid),
    .test_enable(scan_en),
    .gated_clk(input_tag_clk)
  );

  sliven_clock_gate u_entering_tag_gate (
    .clk(clk),
    .enable(column_head1),
    .test_enable(scan_en),
    .gated_clk(entering_tag_clk)
  );

  sliven_clock_gate u_held_tag_gate (
    .clk(clk),
    .enable(column_tail2),
    .test_enable(scan_en),
    .gated_clk(held_tag_clk)
  );

  always_ff @(posedge input_tag_clk) begin
    input_tag <= gl_tag;
  end

  always_ff @(posedge entering_tag_clk) begin
    entering_tag <= input_tag;
  end

  always_ff @(posedge held_tag_clk) begin
    held_tag <= entering_tag;
  end

  // column pass, even rows of a column on one beat and odd rows on the next
  // A column's results leave three clocks after its odd beat.
  logic [127:0] column_results;

  sliven_idct_pass u_column_pass (
    .clk(clk),
    .scan_en(scan_en),
    .operand_load(gl_valid),
    .operands(gl_data),
    .operands_odd(gl_phase[0]),
    .product_load(column_valid1),
    .even_load(column_even2),
    .odd_load(column_odd2),
    .results(column_results)
  );

  // transpose
  logic [127:0] exit_row;

  // The odd beat of column k writes line k and both beats read it, three clocks after each beat.
  // The direction turns after a block's last write and read, ahead of the next block's first
  // read and decode.
  sliven_idct_transpose u_transpose (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable_load(enable_load),
    .write_next(column_odd2),
    .write_line(column_index2),
    .read_line(column_index3),
    .vertical(vertical),
    .column(column_results),
    .row(exit_row)
  );

  // row pass, even columns of a row on one beat and odd columns on the next
  logic [63:0] row_operands;
  logic [127:0] row_results;

  for (genvar m = 0; m < 4; m++) begin : g_row_operand
    assign row_operands[16*m +: 16] = column_odd3 ? exit_row[16*(2*m+1) +: 16] : exit_row[16*(2*m) +: 16];
  end

  // The row pass leaves the block at a pixel scale of 4, one bit below the column pass.
  sliven_idct_pass #(
    .SHIFT(13)
  ) u_row_pass (
    .clk(clk),
    .scan_en(scan_en),
    .operand_load(row_load),
    .operands(row_operands),
    .operands_odd(column_odd3),
    .product_load(row_valid1),
    .even_load(row_even2),
    .odd_load(row_odd2),
    .results(row_results)
  );

  // output rows
  logic output_low_clk;
  logic output_high_clk;
  logic output_tag_clk;
  logic [63:0] output_low;
  logic [63:0] output_high;

  sliven_clock_gate u_output_low_gate (
    .clk(clk),
    .enable(row_odd3),
    .test_enable(scan_en),
    .gated_clk(output_low_clk)
  );

  sliven_clock_gate u_output_high_gate (
    .clk(clk),
    .enable(row_odd3),
    .test_enable(scan_en),
    .gated_clk(output_high_clk)
  );

  sliven_clock_gate u_output_tag_gate (
    .clk(clk),
    .enable(row_odd3),
    .test_enable(scan_en),
    .gated_clk(output_tag_clk)
  );

  always_ff @(posedge output_low_clk) begin
    output_low <= row_results[63:0];
  end

  always_ff @(posedge output_high_clk) begin
    output_high <= row_results[127:64];
  end

  always_ff @(posedge output_tag_clk) begin
    ix_row <= row_count;
    ix_tag <= held_tag;
  end

  assign ix_data = {output_high, output_low};

  assign busy = column_valid1 || column_even2 || column_odd2 || column_odd3 || held_real || row_load || row_valid1 || row_even2 || row_odd2
    || row_odd3 || ix_valid;

endmodule
