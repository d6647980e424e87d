// Inverse transform transpose

module sliven_idct_transpose (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic         vertical,
  input  logic [127:0] column,
  output logic [127:0] row
);

  logic [15:0] element [8][8];
  logic [15:0] next_element [8][8];

  // Shift right and take the column on the west edge, or shift down and take it on the north edge.
  // Either way the block leaves on the far edge as rows, while the next block enters.
  for (genvar i = 0; i < 8; i++) begin : g_line
    for (genvar j = 0; j < 8; j++) begin : g_element
      logic [15:0] west;
      logic [15:0] north;

      if (j == 0) begin : g_west
        assign west = column[16*(7-i) +: 16];
      end else begin : g_west
        assign west = element[i][j-1];
      end

      if (i == 0) begin : g_north
        assign north = column[16*(7-j) +: 16];
      end else begin : g_north
        assign north = element[i-1][j];
      end

      assign next_element[i][j] = vertical ? north : west;
    end
  end

  // cell banks, four elements each
  for (genvar group = 0; group < 16; group++) begin : g_group
    localparam int LINE = group / 2;
    localparam int FIRST = 4 * (group % 2);
    logic group_clk;
    logic [15:0] value [4];

    sliven_clock_gate u_gate (
      .clk(clk),
      .enable(shift),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < 4; k++) begin
        value[k] <= next_element[LINE][FIRST+k];
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_export
      assign element[LINE][FIRST+k] = value[k];
    end
  end

  // exit edge, value x in bits 16x+15:16x
  for (genvar x = 0; x < 8; x++) begin : g_exit
    assign row[16*x +: 16] = vertical ? element[7][7-x] : element[7-x][7];
  end

endmodule
