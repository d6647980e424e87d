// SRAM macro model with the two-clock read

// A_DOUT carries the inverse of the word read from the read edge to the next edge, and the word
// itself from then on, so that a register which takes a read one clock early fails the testbench.
// The macro's clock to A_DOUT at the slow corner is longer than one clk period at 150 MHz.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_DLY,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_BM,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [63:0] A_DIN,
  output wire [63:0] A_DOUT,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_BM,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [63:0] A_BIST_DIN
);

  reg [63:0] memory [0:511];
  reg [63:0] word;
  reg [63:0] output_word;
  reg        settling;

  // Write through the bit mask, and read where the write enable is low
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      settling <= 1'b0;
      if (A_REN) begin
        word <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        output_word <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      word <= memory[A_ADDR];
      output_word <= ~memory[A_ADDR];
      settling <= 1'b1;
    end else if (settling) begin
      output_word <= word;
      settling <= 1'b0;
    end
  end

  assign A_DOUT = output_word;

endmodule
