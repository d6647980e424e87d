// Gain lanes

module sliven_gain_lanes
  import sliven_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                cf_valid,
  input  logic [3:0]          cf_phase,
  input  logic [16*LANES-1:0] cf_data,
  input  logic [TAG_BITS-1:0] cf_tag,
  input  logic [15:0]         noise_a,
  input  logic [15:0]         noise_b,
  input  logic [511:0]        weights,
  input  logic [511:0]        boosts,
  output logic                gl_valid,
  output logic [3:0]          gl_phase,
  output logic [16*LANES-1:0] gl_data,
  output logic [TAG_BITS-1:0] gl_tag,
  output logic                busy
);

  localparam int LATENCY = 15;

  // block tag and phase at the input
  logic head;
  logic tag_clk;
  logic [TAG_BITS-1:0] block_tag;
  logic [3:0] stage1_phase;
  logic [TAG_BITS-1:0] current_tag;
  logic store_beat;

  assign head = cf_valid && cf_phase == 4'd0;
  assign current_tag = head ? cf_tag : block_tag;
  assign store_beat = cf_valid && !current_tag[TAG_FLUSH];

  sliven_clock_gate u_tag_gate (
    .clk(clk),
    .enable(cf_valid),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    block_tag <= current_tag;
    stage1_phase <= cf_phase;
  end

  // stage valids and block heads
  logic [LATENCY-1:0] pipe_valid;
  logic [LATENCY-2:0] pipe_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_head <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-2:0], cf_valid};
      pipe_head <= {pipe_head[LATENCY-3:0], head};
    end
  end

  // phase of the lanes' second stage
  logic stage2_phase_clk;
  logic [3:0] stage2_phase;

  sliven_clock_gate u_stage2_phase_gate (
    .clk(clk),
    .enable(pipe_valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_phase_clk)
  );

  always_ff @(posedge stage2_phase_clk) begin
    stage2_phase <= stage1_phase;
  end

  // Count the phase at the dividers' output, since every block's beats come in phase order.
  logic gain_phase_clk;
  logic [3:0] gain_phase;

  sliven_clock_gate u_gain_phase_gate (
    .clk(clk),
    .enable(pipe_valid[9]),
    .test_enable(scan_en),
    .gated_clk(gain_phase_clk)
  );

  always_ff @(posedge gain_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_phase <= 4'd0;
    end else begin
      gain_phase <= pipe_head[9] ? 4'd0 : gain_phase + 4'd1;
    end
  end

  // lanes
  logic [15:0] lane_coefficient [LANES];
  logic [31:0] noise_product;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [127:0] lane_weights;
    logic [127:0] lane_boosts;

    // select the table entries of the lane's coefficients
    for (genvar phase = 0; phase < 16; phase++) begin : g_table
      localparam int FREQUENCY = 8 * (2 * lane + phase % 2) + phase / 2;
      assign lane_weights[8*phase +: 8] = weights[8*FREQUENCY +: 8];
      assign lane_boosts[8*phase +: 8] = boosts[8*FREQUENCY +: 8];
    end

    sliven_gain_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(cf_valid),
      .in_phase(cf_phase),
      .stage1_phase(stage1_phase),
      .stage2_phase(stage2_phase),
      .gain_phase(gain_phase),
      .in_first(current_tag[TAG_FIRST]),
      .in_store(store_beat),
      .in_data(cf_data[16*lane +: 16]),
      .noise_product(noise_product),
      .lane_weights(lane_weights),
      .lane_boosts(lane_boosts),
      .coefficient(lane_coefficient[lane]),
      .out_data(gl_data[16*lane +: 16])
    );
  end

  // noise partial products from the DC coefficient
  logic [14:0] dc_level;
  logic noise_part_clk;
  logic [23:0] noise_low;
  logic [22:0] noise_high;

  assign dc_level = lane_coefficient[0][15] ? 15'd0 : lane_coefficient[0][14:0];

  sliven_clock_gate u_noise_part_gate (
    .clk(clk),
    .enable(pipe_head[0]),
    .test_enable(scan_en),
    .gated_clk(noise_part_clk)
  );

  always_ff @(posedge noise_part_clk) begin
    noise_low <= noise_a * dc_level[7:0];
    noise_high <= noise_a * dc_level[14:8];
  end

  // noise level M, held for the whole block
  logic noise_clk;

  sliven_clock_gate u_noise_gate (
    .clk(clk),
    .enable(pipe_head[1]),
    .test_enable(scan_en),
    .gated_clk(noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise_product <= 32'(noise_low) + {1'b0, noise_high, 8'd0} + {8'd0, noise_b, 8'd0};
  end

  // Take the tag in stage 14, before the next block replaces it in stage 16.
  logic output_tag_clk;

  sliven_clock_gate u_output_tag_gate (
    .clk(clk),
    .enable(pipe_head[13]),
    .test_enable(scan_en),
    .gated_clk(output_tag_clk)
  );

  always_ff @(posedge output_tag_clk) begin
    gl_tag <= block_tag;
  end

  // output phase
  logic phase_clk;

  sliven_clock_gate u_phase_gate (
    .clk(clk),
    .enable(pipe_valid[13]),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      gl_phase <= 4'd0;
    end else begin
      gl_phase <= pipe_head[13] ? 4'd0 : gl_phase + 4'd1;
    end
  end

  assign gl_valid = pipe_valid[LATENCY-1];
  assign busy = |pipe_valid;

endmodule
