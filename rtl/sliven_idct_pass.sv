// Inverse transform pass

module sliven_idct_pass
  import sliven_pkg::*;
#(
  parameter int SHIFT = 12
)
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         operand_load,
  input  logic [63:0]  operands,
  input  logic         odd,
  input  logic         term_load,
  input  logic         even_load,
  output logic [127:0] results
);

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // operand bank
  logic operand_clk;
  logic signed [15:0] operand [4];

  sliven_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int m = 0; m < 4; m++) begin
      operand[m] <= operands[16*m +: 16];
    end
  end

  // rounded products, one bank per operand
  logic signed [15:0] term [4][4];

  for (genvar m = 0; m < 4; m++) begin : g_operand
    logic term_clk;

    sliven_clock_gate u_term_gate (
      .clk(clk),
      .enable(term_load),
      .test_enable(scan_en),
      .gated_clk(term_clk)
    );

    for (genvar n = 0; n < 4; n++) begin : g_output
      logic signed [29:0] product;
      logic signed [15:0] value;

      assign product = odd ? operand[m] * DCT_ODD[m][n] : operand[m] * DCT_EVEN[m][n];

      always_ff @(posedge term_clk) begin
        value <= saturate(20'((product + (30'sd1 <<< (SHIFT - 1))) >>> SHIFT));
      end

      assign term[m][n] = value;
    end
  end

  // sums over the operands
  logic signed [17:0] sum [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sum[n] = 18'(term[0][n]) + 18'(term[1][n]) + 18'(term[2][n]) + 18'(term[3][n]);
    end
  end

  // even sums, held while the odd half is summed
  logic signed [17:0] even_sum [4];

  for (genvar half = 0; half < 2; half++) begin : g_even
    logic even_clk;
    logic signed [17:0] value [2];

    sliven_clock_gate u_even_gate (
      .clk(clk),
      .enable(even_load),
      .test_enable(scan_en),
      .gated_clk(even_clk)
    );

    always_ff @(posedge even_clk) begin
      value[0] <= sum[2*half];
      value[1] <= sum[2*half+1];
    end

    assign even_sum[2*half] = value[0];
    assign even_sum[2*half+1] = value[1];
  end

  // butterfly
  for (genvar n = 0; n < 4; n++) begin : g_butterfly
    assign results[16*n +: 16] = saturate(20'(even_sum[n]) + 20'(sum[n]));
    assign results[16*(7-n) +: 16] = saturate(20'(even_sum[n]) - 20'(sum[n]));
  end

endmodule
