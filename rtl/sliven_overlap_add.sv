// Overlap-add

module sliven_overlap_add
  import sliven_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ix_valid,
  input  logic [2:0]          ix_row,
  input  logic [127:0]        ix_data,
  input  logic [TAG_BITS-1:0] ix_tag,
  output logic                ot_valid,
  output logic [1:0]          ot_row,
  output logic [8:0]          ot_column,
  output logic [47:0]         ot_data,
  output logic [TAG_BITS-1:0] ot_tag,
  output logic                busy
);

  // block tag and attributes of the arriving row
  logic                first_row;
  logic [TAG_BITS-1:0] block_tag;
  logic [TAG_BITS-1:0] row_tag;
  logic                row_real;
  logic                row_keeps_right;
  logic                row_outputs;
  logic                row_stores;
  logic                row_prefetches;

  assign first_row = ix_valid && ix_row == 3'd0;
  assign row_tag = first_row ? ix_tag : block_tag;
  assign row_real = !row_tag[TAG_FLUSH];
  assign row_keeps_right = row_real && !row_tag[TAG_LAST];
  assign row_outputs = row_real && !row_tag[TAG_FIRST] && !row_tag[TAG_TOP_PAD];
  assign row_stores = row_real && !row_tag[TAG_FIRST] && !row_tag[TAG_BOTTOM_PAD];
  assign row_prefetches = row_real && !row_tag[TAG_LAST] && !row_tag[TAG_TOP_PAD];

  // Reset the tag to FLUSH so that rows arriving before any first row are ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_tag <= TAG_BITS'(1) << TAG_FLUSH;
    end else if (first_row) begin
      block_tag <= ix_tag;
    end
  end

  // tile column and partial-sum word positions
  logic [8:0] tile_column;
  logic [8:0] fetch_word;
  logic [1:0] fetch_position;
  logic [8:0] store_word;
  logic [1:0] store_position;

  // Fetch points at column 4b, the first column of the next block, and store at column 4b-4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_column <= '0;
      fetch_word <= '0;
      fetch_position <= '0;
      store_word <= '0;
      store_position <= '0;
    end else if (first_row && !ix_tag[TAG_FLUSH]) begin
      if (ix_tag[TAG_FIRST]) begin
        tile_column <= '1;
        fetch_word <= '0;
        fetch_position <= '0;
      end else begin
        tile_column <= tile_column + 9'd1;
        store_word <= fetch_word;
        store_position <= fetch_position;
        fetch_word <= fetch_word + (fetch_position == 2'd2 ? 9'd2 : 9'd1);
        fetch_position <= fetch_position == 2'd2 ? 2'd0 : fetch_position + 2'd1;
      end
    end
  end

  // band tracking for busy
  logic band_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_open <= 1'b0;
    end else if (first_row && ix_tag[TAG_FIRST] && !ix_tag[TAG_FLUSH]) begin
      band_open <= 1'b1;
    end else if (ix_valid && ix_row == 3'd7 && row_real && row_tag[TAG_LAST]) begin
      band_open <= 1'b0;
    end
  end

  // write-back base
  // Take the base at row 7, because the next block moves the store position before the writes start.
  logic [8:0] write_word;
  logic [1:0] write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_position <= '0;
    end else if (ix_valid && ix_row == 3'd7) begin
      write_word <= store_word;
      write_position <= store_position;
    end
  end

  // stage enables
  logic       first_phase;
  logic       second_phase;
  logic       operand_load;
  logic [2:0] first_row_index;
  logic [2:0] second_row_index;
  logic [2:0] third_row_index;
  logic       first_keeps_right;
  logic       first_outputs;
  logic       first_stores;
  logic       second_keeps_right;
  logic       second_outputs;
  logic       second_stores;
  logic [7:0] keep_load;
  logic       upper_load;
  logic [3:0] lower_load;
  logic       read_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_phase <= 1'b0;
      second_phase <= 1'b0;
      operand_load <= 1'b0;
      first_row_index <= '0;
      second_row_index <= '0;
      third_row_index <= '0;
      first_keeps_right <= 1'b0;
      first_outputs <= 1'b0;
      first_stores <= 1'b0;
      second_keeps_right <= 1'b0;
      second_outputs <= 1'b0;
      second_stores <= 1'b0;
      keep_load <= '0;
      upper_load <= 1'b0;
      lower_load <= '0;
      read_start <= 1'b0;
    end else begin
      first_phase <= ix_valid;
      second_phase <= first_phase;
      operand_load <= ix_valid || first_phase;
      if (ix_valid) begin
        first_row_index <= ix_row;
        first_keeps_right <= row_keeps_right;
        first_outputs <= row_outputs;
        first_stores <= row_stores;
      end
      if (first_phase) begin
        second_row_index <= first_row_index;
        second_keeps_right <= first_keeps_right;
        second_outputs <= first_outputs;
        second_stores <= first_stores;
      end
      if (second_phase) begin
        third_row_index <= second_row_index;
      end
      for (int row = 0; row < 8; row++) begin
        keep_load[row] <= second_phase && second_row_index == 3'(row) && second_keeps_right;
      end
      upper_load <= second_phase && !second_row_index[2] && second_outputs;
      for (int line = 0; line < 4; line++) begin
        lower_load[line] <= second_phase && second_row_index == 3'(line + 4) && second_stores;
      end
      read_start <= ix_valid && ix_row == 3'd4 && row_prefetches;
    end
  end

  // row capture
  // The inverse transform drives ix_valid from a flop, and the first row of a band cannot be
  // predicted a cycle ahead, so the capture banks take ix_valid itself as the gate enable.
  logic        left_capture_clk;
  logic        right_capture_clk;
  logic [63:0] left_input;
  logic [63:0] right_input;

  sliven_clock_gate u_left_capture_gate (
    .clk(clk),
    .enable(ix_valid),
    .test_enable(scan_en),
    .gated_clk(left_capture_clk)
  );

  sliven_clock_gate u_right_capture_gate (
    .clk(clk),
    .enable(ix_valid),
    .test_enable(scan_en),
    .gated_clk(right_capture_clk)
  );

  always_ff @(posedge left_capture_clk) begin
    left_input <= ix_data[63:0];
  end

  always_ff @(posedge right_capture_clk) begin
    right_input <= ix_data[127:64];
  end

  // window weights of the row, held for both halves
  logic        weight_clk;
  logic [51:0] row_weight;

  sliven_clock_gate u_weight_gate (
    .clk(clk),
    .enable(first_phase),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int x = 0; x < 4; x++) begin
      row_weight[13*x +: 13] <= WINDOW[first_row_index][x][12:0];
    end
  end

  // multiplier operands, left half then right half
  // The window is symmetric, so lane x takes column 7-x in the right half and keeps its weight.
  logic        operand_clk;
  logic [63:0] operand;

  sliven_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int x = 0; x < 4; x++) begin
      operand[16*x +: 16] <= first_phase ? left_input[16*x +: 16] : right_input[16*(3-x) +: 16];
    end
  end

  // synthesis window
  // The window is below 2^13, so it is held in 13 bits, and the rounded product always fits
  // 16 bits and needs no saturation.
  logic [63:0] windowed;
  logic [63:0] right_windowed;

  for (genvar x = 0; x < 4; x++) begin : g_window
    logic signed [29:0] product;

    assign product = $signed(operand[16*x +: 16]) * $signed({1'b0, row_weight[13*x +: 13]}) + 30'sd4096;
    assign windowed[16*x +: 16] = product[28:13];
    assign right_windowed[16*(3-x) +: 16] = product[28:13];
  end

  // left half, waiting for the right half of the previous block
  logic        left_clk;
  logic [63:0] left_window;

  sliven_clock_gate u_left_gate (
    .clk(clk),
    .enable(second_phase),
    .test_enable(scan_en),
    .gated_clk(left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_window <= windowed;
  end

  // right halves of the previous block, one bank a row
  logic [63:0] previous_right [8];

  for (genvar row = 0; row < 8; row++) begin : g_keep
    logic        keep_clk;
    logic [63:0] kept;

    sliven_clock_gate u_keep_gate (
      .clk(clk),
      .enable(keep_load[row]),
      .test_enable(scan_en),
      .gated_clk(keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      kept <= right_windowed;
    end

    assign previous_right[row] = kept;
  end

  // horizontal overlap
  logic [63:0] overlap;

  for (genvar x = 0; x < 4; x++) begin : g_overlap
    logic signed [16:0] sum;

    assign sum = $signed(left_window[16*x +: 16]) + $signed(previous_right[third_row_index][16*x +: 16]);
    assign overlap[16*x +: 16] = sum[16] == sum[15] ? sum[15:0] : {sum[16], {15{!sum[16]}}};
  end

  // upper half, waiting for its partial sums
  logic        upper_clk;
  logic [63:0] upper_overlap;
  logic [1:0]  upper_row;
  logic        output_load;

  sliven_clock_gate u_upper_gate (
    .clk(clk),
    .enable(upper_load),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_overlap <= overlap;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_row <= '0;
      output_load <= 1'b0;
    end else begin
      if (upper_load) begin
        upper_row <= third_row_index[1:0];
      end
      output_load <= upper_load;
    end
  end

  // lower half, one bank a line, written back as partial sums
  logic [63:0] lower_sum [4];

  for (genvar line = 0; line < 4; line++) begin : g_lower
    logic        lower_clk;
    logic [63:0] stored;

    sliven_clock_gate u_lower_gate (
      .clk(clk),
      .enable(lower_load[line]),
      .test_enable(scan_en),
      .gated_clk(lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      stored <= overlap;
    end

    assign lower_sum[line] = stored;
  end

  // partial-sum access sequencer
  // A read sequence fetches the four columns of the next block while rows 4 to 7 arrive, and a
  // write sequence stores the lower half as the sums of row 7 land. Both step through columns
  // 3, 1, 0, 2. Columns 3 and 0 share an SRAM, and column 1 between them leaves that SRAM idle in
  // the clock after each read, as the two-clock read needs. Column 3 leaves its read register
  // before column 0 lands there.
  logic       write_start;
  logic       read_steps;
  logic       write_steps;
  logic [1:0] step;
  logic [8:0] sequence_word;
  logic [1:0] sequence_position;
  logic [1:0] access_column;
  logic [1:0] access_position;
  logic [8:0] access_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_steps <= 1'b0;
      write_steps <= 1'b0;
      step <= '0;
      sequence_word <= '0;
      sequence_position <= '0;
    end else if (read_start) begin
      read_steps <= 1'b1;
      step <= '0;
      sequence_word <= fetch_word;
      sequence_position <= fetch_position;
    end else if (write_start) begin
      write_steps <= 1'b1;
      step <= '0;
      sequence_word <= write_word;
      sequence_position <= write_position;
    end else if (read_steps || write_steps) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        read_steps <= 1'b0;
        write_steps <= 1'b0;
      end
    end
  end

  assign write_start = lower_load[3];

  // place the column of this step
  always_comb begin
    access_column = 2'd0;
    access_position = sequence_position;
    access_word = sequence_word;
    case (step)
      2'd0: begin
        access_column = 2'd3;
        access_word = sequence_word + 9'd1;
      end
      2'd1: begin
        access_column = 2'd1;
        access_position = sequence_position == 2'd2 ? 2'd0 : sequence_position + 2'd1;
        access_word = sequence_word + (sequence_position == 2'd2 ? 9'd1 : 9'd0);
      end
      2'd3: begin
        access_column = 2'd2;
        access_position = sequence_position == 2'd0 ? 2'd2 : sequence_position - 2'd1;
        access_word = sequence_word + (sequence_position == 2'd0 ? 9'd0 : 9'd1);
      end
      default: begin
      end
    endcase
  end

  // SRAM controls
  // A read's data is taken at the second edge after the edge that samples it, because the
  // read path is timed over two clocks.
  logic [2:0] ps_enable;
  logic       ps_write;
  logic [8:0] ps_address;
  logic       column0_read;
  logic [2:0] read_settling;
  logic [2:0] read_capture;
  logic       column3_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_enable <= '0;
      ps_write <= 1'b0;
      ps_address <= '0;
      column0_read <= 1'b0;
      read_settling <= '0;
      read_capture <= '0;
      column3_load <= 1'b0;
    end else begin
      for (int position = 0; position < 3; position++) begin
        ps_enable[position] <= (read_steps || write_steps) && access_position == 2'(position);
        read_settling[position] <= ps_enable[position] && !ps_write;
        read_capture[position] <= read_settling[position];
      end
      if (read_steps || write_steps) begin
        ps_write <= write_steps;
        ps_address <= access_word;
      end
      column0_read <= read_steps && step == 2'd2;
      column3_load <= column0_read;
    end
  end

  // write data, one column of four lines
  logic        write_data_clk;
  logic [63:0] ps_write_data;

  sliven_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_steps),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    for (int line = 0; line < 4; line++) begin
      ps_write_data[16*line +: 16] <= lower_sum[line][16*access_column +: 16];
    end
  end

  // partial-sum tiles
  logic [63:0] ps_read_data [3];

  sliven_sram u_ps0 (
    .clk(clk),
    .enable(ps_enable[0]),
    .write(ps_write),
    .address(ps_address),
    .write_data(ps_write_data),
    .write_mask({64{1'b1}}),
    .capture(read_capture[0]),
    .read_data(ps_read_data[0])
  );

  sliven_sram u_ps1 (
    .clk(clk),
    .enable(ps_enable[1]),
    .write(ps_write),
    .address(ps_address),
    .write_data(ps_write_data),
    .write_mask({64{1'b1}}),
    .capture(read_capture[1]),
    .read_data(ps_read_data[1])
  );

  sliven_sram u_ps2 (
    .clk(clk),
    .enable(ps_enable[2]),
    .write(ps_write),
    .address(ps_address),
    .write_data(ps_write_data),
    .write_mask({64{1'b1}}),
    .capture(read_capture[2]),
    .read_data(ps_read_data[2])
  );

  // read registers, one an SRAM
  logic [63:0] read_word [4];

  for (genvar position = 0; position < 3; position++) begin : g_read
    logic        read_clk;
    logic [63:0] captured;

    sliven_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_capture[position]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      captured <= ps_read_data[position];
    end

    assign read_word[position] = captured;
  end

  // Read the unused position 3 as zero, because the 2-bit positions can name it and synthesis would
  // otherwise leave its value free.
  assign read_word[3] = '0;

  // column 3 shares its SRAM with column 0
  logic        column3_clk;
  logic [63:0] column3_word;

  sliven_clock_gate u_column3_gate (
    .clk(clk),
    .enable(column3_load),
    .test_enable(scan_en),
    .gated_clk(column3_clk)
  );

  always_ff @(posedge column3_clk) begin
    column3_word <= read_word[sequence_position];
  end

  // vertical overlap and output clip
  logic [1:0]  column_position [4];
  logic [47:0] finished;

  assign column_position[0] = store_position;
  assign column_position[1] = store_position == 2'd2 ? 2'd0 : store_position + 2'd1;
  assign column_position[2] = store_position == 2'd0 ? 2'd2 : store_position - 2'd1;
  assign column_position[3] = store_position;

  for (genvar x = 0; x < 4; x++) begin : g_finish
    logic [63:0]        column_word;
    logic signed [17:0] sum;
    logic signed [15:0] rounded;

    assign column_word = x == 3 ? column3_word : read_word[column_position[x]];
    assign sum = 18'($signed(upper_overlap[16*x +: 16])) + 18'($signed(column_word[16*upper_row +: 16])) + 18'sd2;
    assign rounded = sum[17:2];
    assign finished[12*x +: 12] = rounded < 0 ? 12'd0 : rounded > 16'sd4095 ? 12'd4095 : rounded[11:0];
  end

  // finished tile rows
  logic output_clk;

  sliven_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    ot_data <= finished;
    ot_column <= tile_column;
    ot_tag <= block_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ot_valid <= 1'b0;
      ot_row <= '0;
    end else begin
      ot_valid <= output_load;
      if (output_load) begin
        ot_row <= upper_row;
      end
    end
  end

  assign busy = band_open || first_phase || second_phase || operand_load || upper_load || output_load || ot_valid || read_start
      || write_start || read_steps || write_steps || (|ps_enable) || (|read_settling) || (|read_capture) || column3_load;

  // stream and sequencer rules
  rows_spaced: assert property (@(posedge clk) disable iff (!rst_n) ix_valid |=> !ix_valid);
  sequences_apart: assert property (@(posedge clk) disable iff (!rst_n)
      (read_start || write_start) |-> !read_steps && !write_steps);

endmodule
