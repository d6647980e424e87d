// SRAM wrapper

module sliven_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        capture,
  output logic [63:0] read_data
);

  // read on every enabled cycle that does not write
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Two-clock read
  // The read path is timed over two clocks, so A_DOUT must stay put through the clock after a read,
  // and the read register (capture is its clock gate's enable) takes it at the second edge only.
  logic read;

  assign read = enable && !write;

  idle_after_read: assert property (@(posedge clk) read |=> !enable);
  capture_at_second_edge: assert property (@(posedge clk) capture |-> $past(read, 2));

endmodule
