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
  input  logic         operands_odd,
  input  logic         product_load,
  input  logic         even_load,
  input  logic         odd_load,
  output logic [127:0] results
);

  // With |operand| <= 32,768 and |constant| <= 8,035 a product stays under 2^28, so a product
  // rounded at SHIFT fits in 29 - SHIFT bits.
  localparam int ROUNDED_BITS = 29 - SHIFT;

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // operand banks, one copy of each operand for every pair of its products
  // The copies and the parity kept beside each product hold the operand's fan-out, and that of the
  // select of the constants, to two multipliers.
  logic signed [15:0] operand [4][2];
  logic [1:0]         operand_odd [4][2];

  for (genvar half = 0; half < 2; half++) begin : g_operand_bank
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      logic operand_clk;
      logic signed [15:0] value [2];
      logic [1:0] odd [2];

      sliven_clock_gate u_operand_gate (
        .clk(clk),
        .enable(operand_load),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        for (int k = 0; k < 2; k++) begin
          value[k] <= operands[16*(2*half+k) +: 16];
          odd[k] <= {2{operands_odd}};
        end
      end

      for (genvar k = 0; k < 2; k++) begin : g_operand
        assign operand[2*half+k][pair] = value[k];
        assign operand_odd[2*half+k][pair] = odd[k];
      end
    end
  end

  // Round the products, two outputs of an operand to a bank
  // The rounding constant joins the multiplier's sum. Saturation waits for the next clock.
  logic signed [ROUNDED_BITS-1:0] rounded [4][4];

  for (genvar m = 0; m < 4; m++) begin : g_operand
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      logic product_clk;

      sliven_clock_gate u_product_gate (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .gated_clk(product_clk)
      );

      for (genvar k = 0; k < 2; k++) begin : g_output
        localparam int N = 2 * pair + k;
        logic signed [29:0] product;
        logic signed [ROUNDED_BITS-1:0] value;

        assign product = operand_odd[m][pair][k] ? operand[m][pair] * DCT_ODD[m][N] : operand[m][pair] * DCT_EVEN[m][N];

        always_ff @(posedge product_clk) begin
          value <= ROUNDED_BITS'((product + (30'sd1 <<< (SHIFT - 1))) >>> SHIFT);
        end

        assign rounded[m][N] = value;
      end
    end
  end

  // saturated products summed over the operands
  logic signed [17:0] sum [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sum[n] = 18'(saturate(20'(rounded[0][n]))) + 18'(saturate(20'(rounded[1][n])))
        + 18'(saturate(20'(rounded[2][n]))) + 18'(saturate(20'(rounded[3][n])));
    end
  end

  // even and odd sums, each held until the butterfly has both
  logic signed [17:0] even_sum [4];
  logic signed [17:0] odd_sum [4];

  for (genvar half = 0; half < 2; half++) begin : g_sum
    logic even_clk;
    logic odd_clk;
    logic signed [17:0] even_value [2];
    logic signed [17:0] odd_value [2];

    sliven_clock_gate u_even_gate (
      .clk(clk),
      .enable(even_load),
      .test_enable(scan_en),
      .gated_clk(even_clk)
    );

    sliven_clock_gate u_odd_gate (
      .clk(clk),
      .enable(odd_load),
      .test_enable(scan_en),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_value[0] <= sum[2*half];
      even_value[1] <= sum[2*half+1];
    end

    always_ff @(posedge odd_clk) begin
      odd_value[0] <= sum[2*half];
      odd_value[1] <= sum[2*half+1];
    end

    assign even_sum[2*half] = even_value[0];
    assign even_sum[2*half+1] = even_value[1];
    assign odd_sum[2*half] = odd_value[0];
    assign odd_sum[2*half+1] = odd_value[1];
  end

  // butterfly
  for (genvar n = 0; n < 4; n++) begin : g_butterfly
    assign results[16*n +: 16] = saturate(20'(even_sum[n]) + 20'(odd_sum[n]));
    assign results[16*(7-n) +: 16] = saturate(20'(even_sum[n]) - 20'(odd_sum[n]));
  end

endmodule
