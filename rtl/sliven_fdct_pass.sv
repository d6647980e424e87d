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
  logic odd_phase;
  logic product_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_phase <= 1'b0;
      odd_phase <= 1'b0;
      product_load <= 1'b0;
    end else begin
      even_phase <= load;
      odd_phase <= even_phase;
      product_load <= load || even_phase;
    end
  end

  // Form the butterflies
  logic signed [16:0] even_terms [4];
  logic signed [16:0] odd_terms [4];

  for (genvar n = 0; n < 4; n++) begin : g_butterfly
    logic               butterfly_clk;
    logic signed [15:0] head;
    logic signed [15:0] tail;

    assign head = values[16*n +: 16];
    assign tail = values[16*(7-n) +: 16];

    sliven_clock_gate u_butterfly_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(butterfly_clk)
    );

    logic signed [16:0] even;
    logic signed [16:0] odd;

    always_ff @(posedge butterfly_clk) begin
      even <= head + tail;
      odd <= head - tail;
    end

    assign even_terms[n] = even;
    assign odd_terms[n] = odd;
  end

  // Multiply and round each product
  // No clamps are needed, because with |term| <= 65,536 and |constant| <= 8,035 every product
  // rounds inside 16 bits, and so does the rounded sum of four.
  logic signed [15:0] products [4][4];

  for (genvar m = 0; m < 4; m++) begin : g_output
    logic               product_clk;
    logic signed [17:0] total;

    sliven_clock_gate u_product_gate (
      .clk(clk),
      .enable(product_load),
      .test_enable(scan_en),
      .gated_clk(product_clk)
    );

    for (genvar n = 0; n < 4; n++) begin : g_term
      logic signed [16:0] operand;
      logic signed [13:0] coefficient;
      logic signed [30:0] product;
      logic signed [15:0] rounded;

      assign operand = odd_phase ? odd_terms[n] : even_terms[n];
      assign coefficient = odd_phase ? DCT_ODD[m][n] : DCT_EVEN[m][n];
      assign product = operand * coefficient;

      always_ff @(posedge product_clk)
        rounded <= 16'((product + 31'sd8192) >>> 14);

      assign products[m][n] = rounded;
    end

    // Add the four products and round
    assign total = 18'(products[m][0]) + 18'(products[m][1]) + 18'(products[m][2]) + 18'(products[m][3]) + 18'sd2;
    assign sums[16*m +: 16] = 16'(total >>> 2);
  end

endmodule
