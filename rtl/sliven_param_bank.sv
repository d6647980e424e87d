// Active parameter bank

module sliven_param_bank #(
  parameter int WIDTH = 64,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load_next,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic load;
  logic clearing;
  logic gated_clk;

  // enable one clock ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= load_next;
    end
  end

  // A reset that is low from power-up gives the bank no edge to act on, so the bank is cleared
  // synchronously instead. The gate stays open while the reset is held and for the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else begin
      clearing <= 1'b0;
    end
  end

  sliven_clock_gate u_gate (
    .clk(clk),
    .enable(load || clearing),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // copy on the gated edge
  always_ff @(posedge gated_clk) begin
    if (clearing) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
