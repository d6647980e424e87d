// Inverse transform transpose

module sliven_idct_transpose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable_load,
  input  logic         write_next,
  input  logic [2:0]   write_line,
  input  logic [2:0]   read_line,
  input  logic         vertical,
  input  logic [127:0] column,
  output logic [127:0] row
);

  // write enables, decoded a clock ahead and cleared in the clock after
  logic enable_clk;

  sliven_clock_gate u_enable_gate (
    .clk(clk),
    .enable(enable_load),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  // Column k of a block is written into line k, a column of the array or a row when vertical.
  // Each line is read before its write, so the rows of the block before leave on the same beats.
  logic [15:0] element [8][8];

  for (genvar i = 0; i < 8; i++) begin : g_line
    for (genvar j = 0; j < 8; j++) begin : g_element
      localparam logic [2:0] ROW = 3'(i);
      localparam logic [2:0] COLUMN = 3'(j);
      logic        write_enable;
      logic        write_vertical;
      logic        write_across;
      logic        element_clk;
      logic [15:0] value;

      always_ff @(posedge enable_clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable <= 1'b0;
        end else begin
          write_enable <= write_next && write_line == (vertical ? ROW : COLUMN);
        end
      end

      sliven_clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(element_clk)
      );

      // Hold the data pins at zero outside the write, because the column results change every
      // clock and a flip-flop draws power on each change at its data pin, clocked or not.
      assign write_vertical = write_enable && vertical;
      assign write_across = write_enable && !vertical;

      always_ff @(posedge element_clk) begin
        value <= ({16{write_vertical}} & column[16*j +: 16]) | ({16{write_across}} & column[16*i +: 16]);
      end

      assign element[i][j] = value;
    end
  end

  // read line, value x in bits 16x+15:16x
  for (genvar x = 0; x < 8; x++) begin : g_exit
    assign row[16*x +: 16] = vertical ? element[read_line][x] : element[x][read_line];
  end

endmodule
