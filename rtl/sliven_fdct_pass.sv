// Forward transform pass

module sliven_fdct_pass
  import sliven_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] values,
  output logic [63:0]  sums
);

  // Sequence the even and odd halves
  // Even outputs appear on sums two clocks after load, odd outputs three clocks after.
  logic even_phase;
  logic product_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_phase <= 1'b0;
      product_load <= 1'b0;
    end else begin
      even_phase <= load;
      product_load <= load || even_phase;
    end
  end

  // Form the butterflies into the operand registers
  // An operand register takes the even term at the load and the odd term a clock later, so that
  // no phase select sits between it and the multipliers. Each term has a copy for each pair of
  // outputs, with the parity beside it once for each product, to hold the fan-out of both to two
  // multipliers.
  logic signed [16:0] operand [2][4];
  logic [1:0]         operand_odd [2][4];

  for (genvar half = 0; half < 2; half++) begin : g_butterfly
    logic               odd_clk;
    logic signed [16:0] head_sum [2];
    logic signed [16:0] odd_term [2];

    sliven_clock_gate u_odd_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(odd_clk)
    );

    for (genvar k = 0; k < 2; k++) begin : g_term
      localparam int N = 2 * half + k;
      logic signed [15:0] head;
      logic signed [15:0] tail;

      assign head = values[16*N +: 16];
      assign tail = values[16*(7-N) +: 16];
      assign head_sum[k] = 17'(head) + 17'(tail);

      always_ff @(posedge odd_clk)
        odd_term[k] <= 17'(head) - 17'(tail);
    end

    for (genvar pair = 0; pair < 2; pair++) begin : g_copy
      logic               operand_clk;
      logic signed [16:0] value [2];
      logic [1:0]         odd [2];

      sliven_clock_gate u_operand_gate (
        .clk(clk),
        .enable(load || even_phase),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        for (int k = 0; k < 2; k++) begin
          value[k] <= load ? head_sum[k] : odd_term[k];
          odd[k] <= {2{!load}};
        end
      end

      for (genvar k = 0; k < 2; k++) begin : g_operand
        assign operand[pair][2*half+k] = value[k];
        assign operand_odd[pair][2*half+k] = odd[k];
      end
    end
  end

  // Multiply and round each product
  // No clamps are needed, because with |term| <= 65,536 and |constant| <= 8,035 every product
  // rounds inside 16 bits, and so does the rounded sum of four.
  logic signed [15:0] products [4][4];

  for (genvar m = 0; m < 4; m++) begin : g_output
    localparam int PAIR = m / 2;
    localparam int COPY = m % 2;
    logic               product_clk;
    logic signed [17:0] total;

    sliven_clock_gate u_product_gate (
      .clk(clk),
      .enable(product_load),
      .test_enable(scan_en),
      .gated_clk(product_clk)
    );

    for (genvar n = 0; n < 4; n++) begin : g_term
      logic signed [30:0] product;
      logic signed [15:0] rounded;

      assign product = operand_odd[PAIR][n][COPY] ? operand[PAIR][n] * DCT_ODD[m][n] : operand[PAIR][n] * DCT_EVEN[m][n];

      always_ff @(posedge product_clk)
        rounded <= 16'((product + 31'sd8192) >>> 14);

      assign products[m][n] = rounded;
    end

    // Add the four products and round
    assign total = 18'(products[m][0]) + 18'(products[m][1]) + 18'(products[m][2]) + 18'(products[m][3]) + 18'sd2;
    assign sums[16*m +: 16] = 16'(total >>> 2);
  end

endmodule
