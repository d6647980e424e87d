// Block former

module sliven_block_former
  import sliven_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                column_valid,
  input  logic [47:0]         column_data,
  input  logic [7:0]          column_load,
  input  logic                column_mirror,
  input  logic                block_start,
  input  logic [TAG_BITS-1:0] block_tag,
  input  logic [8:0]          block_column,
  input  logic                block_rows,
  input  logic                block_tile,
  output logic                bf_valid,
  output logic [2:0]          bf_row,
  output logic [127:0]        bf_data,
  output logic [TAG_BITS-1:0] bf_tag,
  output logic                bt_valid,
  output logic [1:0]          bt_row,
  output logic [8:0]          bt_column,
  output logic [47:0]         bt_data,
  output logic [TAG_BITS-1:0] bt_tag,
  output logic                busy
);

  function automatic logic [47:0] reversed(input logic [47:0] columns);
    reversed = {columns[11:0], columns[23:12], columns[35:24], columns[47:36]};
  endfunction

  // Register the new columns beside the rows
  // This register, not the line buffer's read registers, drives the 16 row banks below.
  logic        column_clk;
  logic [47:0] columns;

  sliven_clock_gate u_column_gate (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk)
    columns <= column_data;

  // Store the right half of each row and the left half it came after
  logic [47:0] right_columns [8];
  logic [47:0] left_columns [8];

  for (genvar y = 0; y < 8; y++) begin : g_row
    logic right_clk;
    logic left_clk;

    sliven_clock_gate u_right_gate (
      .clk(clk),
      .enable(column_load[y]),
      .test_enable(scan_en),
      .gated_clk(right_clk)
    );

    sliven_clock_gate u_left_gate (
      .clk(clk),
      .enable(column_load[y]),
      .test_enable(scan_en),
      .gated_clk(left_clk)
    );

    logic [47:0] right;
    logic [47:0] left;

    always_ff @(posedge right_clk)
      right <= columns;

    // Mirror block 0's left half from its own right half
    always_ff @(posedge left_clk)
      left <= column_mirror ? reversed(columns) : right;

    assign right_columns[y] = right;
    assign left_columns[y] = left;
  end

  // Latch the block's tag and tile column
  logic                block_clk;
  logic [TAG_BITS-1:0] tag;
  logic [8:0]          tile_column;

  sliven_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_start),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    tag <= block_tag;
    tile_column <= block_column;
  end

  assign bf_tag = tag;
  assign bt_tag = tag;
  assign bt_column = tile_column;

  // Count the block's 16 steps
  // Row y loads its operands in steps 2y (left half) and 2y + 1 (right half) and leaves in step 2y + 3.
  logic [3:0] step;
  logic       rows_active;
  logic       tile_active;
  logic       window_load;
  logic       tile_load;
  logic       low_load;
  logic       high_load;
  logic [2:0] product_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      rows_active <= 1'b0;
      tile_active <= 1'b0;
      window_load <= 1'b0;
      tile_load <= 1'b0;
      low_load <= 1'b0;
      high_load <= 1'b0;
      product_row <= 3'd0;
      bf_valid <= 1'b0;
      bf_row <= 3'd0;
      bt_valid <= 1'b0;
      bt_row <= 2'd0;
    end else begin
      if (block_start) begin
        step <= 4'd0;
        rows_active <= block_rows;
        tile_active <= block_tile;
      end else begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          rows_active <= 1'b0;
          tile_active <= 1'b0;
        end
      end
      window_load <= block_start ? block_rows : rows_active && step[0] && step != 4'd15;
      tile_load <= block_start ? block_tile : tile_active && step[0] && step < 4'd6;
      low_load <= rows_active && !step[0];
      high_load <= low_load;
      product_row <= step[3:1];
      bf_valid <= high_load;
      bf_row <= product_row;
      bt_valid <= tile_load;
      bt_row <= step[2:1];
    end
  end

  // Load the multiplier operands, right half in reverse so that each lane keeps its window value
  logic        operand_clk;
  logic        window_clk;
  logic [47:0] operand_columns;
  logic [11:0] pixel_operand [4];
  logic [12:0] window_operand [4];

  assign operand_columns = step[0] ? reversed(right_columns[step[3:1]]) : left_columns[step[3:1]];

  sliven_clock_gate u_operand_gate (
    .clk(clk),
    .enable(rows_active),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  sliven_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int k = 0; k < 4; k++)
      pixel_operand[k] <= operand_columns[12*k +: 12];
  end

  // The window is at most 7,880, so 13 bits hold it
  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 4; k++)
      window_operand[k] <= WINDOW[step[3:1]][k][12:0];
  end

  // Multiply and round
  // No clamp is needed because 4,095 times 7,880 rounds to 31,512 at most.
  logic [24:0] product [4];
  logic [14:0] windowed [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = pixel_operand[k] * window_operand[k];
      windowed[k] = 15'((product[k] + 25'd512) >> 10);
    end
  end

  // Collect the row, left half first
  logic        low_clk;
  logic        high_clk;
  logic [14:0] low_values [4];
  logic [14:0] high_values [4];

  sliven_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_load),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  sliven_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_load),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    for (int k = 0; k < 4; k++)
      low_values[k] <= windowed[k];
  end

  always_ff @(posedge high_clk) begin
    for (int k = 0; k < 4; k++)
      high_values[k] <= windowed[3-k];
  end

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      bf_data[16*x +: 16] = {1'b0, low_values[x]};
      bf_data[16*x+64 +: 16] = {1'b0, high_values[x]};
    end
  end

  // Send the upper rows of the left half as a bypass tile
  logic tile_clk;

  sliven_clock_gate u_tile_gate (
    .clk(clk),
    .enable(tile_load),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk)
    bt_data <= left_columns[{1'b0, step[2:1]}];

  assign busy = rows_active || tile_active || low_load || high_load || bf_valid || tile_load || bt_valid;

endmodule
