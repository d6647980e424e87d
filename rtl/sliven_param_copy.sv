// Parameter copy

module sliven_param_copy
  import sliven_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         input_fault,
  output logic         copy_request,
  input  logic         copy_acknowledge,
  input  logic [15:0]  staged_noise_a,
  input  logic [15:0]  staged_noise_b,
  input  logic         staged_bypass,
  input  logic [511:0] staged_weights,
  input  logic [511:0] staged_boosts,
  output logic [15:0]  noise_a,
  output logic [15:0]  noise_b,
  output logic         bypass,
  output logic [511:0] weights,
  output logic [511:0] boosts,
  output logic         copy_missed,
  output logic         input_error,
  input  logic         pipeline_busy
);

  // The window counter starts two clocks after the TUSER pixel and a copy lands one clock after its decision.
  localparam logic [10:0] WINDOW_LAST = 11'(COPY_WINDOW - 4);

  logic        acknowledge_sync;
  logic        window_open;
  logic [10:0] window_count;
  logic        copy_go;
  logic        window_end;
  logic        frame_fault;

  sliven_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(copy_acknowledge),
    .data_out(acknowledge_sync)
  );

  assign copy_go = window_open && copy_request && acknowledge_sync;
  assign window_end = window_open && !copy_go && (window_count == WINDOW_LAST);

  // handshake and window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
      window_open <= 1'b0;
      window_count <= 11'd0;
      copy_missed <= 1'b0;
      input_error <= 1'b0;
      frame_fault <= 1'b0;
    end else begin
      if (frame_start) begin
        window_open <= 1'b1;
        window_count <= 11'd0;
        copy_request <= copy_request || !acknowledge_sync;
      end else if (copy_go) begin
        window_open <= 1'b0;
        copy_request <= 1'b0;
      end else if (window_end) begin
        window_open <= 1'b0;
        copy_request <= 1'b0;
      end else if (window_open) begin
        window_count <= window_count + 11'd1;
      end

      // status levels
      if (window_end) begin
        copy_missed <= 1'b1;
      end else if (copy_go) begin
        copy_missed <= 1'b0;
      end

      // A copy clears only faults from before its own TUSER, since a spacing fault comes ahead of the copy.
      if (input_fault) begin
        input_error <= 1'b1;
      end else if (copy_go) begin
        input_error <= frame_fault;
      end

      if (frame_start) begin
        frame_fault <= input_fault;
      end else if (input_fault) begin
        frame_fault <= 1'b1;
      end
    end
  end

  // active copies
  sliven_param_bank #(
    .WIDTH(33),
    .RESET_VALUE({1'b0, NOISE_B_RESET, NOISE_A_RESET})
  ) u_noise_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_next(copy_go),
    .data_in({staged_bypass, staged_noise_b, staged_noise_a}),
    .data_out({bypass, noise_b, noise_a})
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_tables
    sliven_param_bank #(
      .WIDTH(64),
      .RESET_VALUE({8{WEIGHT_RESET}})
    ) u_weight_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load_next(copy_go),
      .data_in(staged_weights[64*bank +: 64]),
      .data_out(weights[64*bank +: 64])
    );

    sliven_param_bank #(
      .WIDTH(64),
      .RESET_VALUE({8{BOOST_RESET}})
    ) u_boost_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load_next(copy_go),
      .data_in(staged_boosts[64*bank +: 64]),
      .data_out(boosts[64*bank +: 64])
    );
  end

  // Check that every stage is idle as the copy is decided, one clock before it lands.
  assert property (@(posedge clk) disable iff (!rst_n) !(copy_go && pipeline_busy));

endmodule
