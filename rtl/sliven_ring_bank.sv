// Ring staging bank

module sliven_ring_bank #(
  parameter int WIDTH = 64,
  parameter logic [4:0] BASE = 5'd0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_next,
  input  logic             write_next,
  input  logic             clear_apply,
  input  logic             write_apply,
  input  logic [7:0]       write_address,
  input  logic [7:0]       write_data,
  output logic [WIDTH-1:0] data_out
);

  logic                 hit;
  logic                 load;
  logic                 gated_clk;
  logic [WIDTH-1:0]     next_value;

  assign hit = (write_address[7:3] == BASE);

  // enable one clock ahead
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= clear_next || (write_next && hit);
    end
  end

  sliven_clock_gate u_gate (
    .clk(ring_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // A write that lands with a deferred clear came after the reset, so it wins over the clear.
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (write_apply && hit && (write_address[2:0] == 3'(bit_index / 8))) begin
        next_value[bit_index] = write_data[bit_index % 8];
      end else if (clear_apply) begin
        next_value[bit_index] = RESET_VALUE[bit_index];
      end else begin
        next_value[bit_index] = data_out[bit_index];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    data_out <= next_value;
  end

endmodule
