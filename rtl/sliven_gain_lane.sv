// Gain lane

module sliven_gain_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_phase,
  input  logic [3:0]   stage1_phase,
  input  logic [3:0]   stage2_phase,
  input  logic [3:0]   gain_phase,
  input  logic         in_first,
  input  logic         in_store,
  input  logic [15:0]  in_data,
  input  logic [31:0]  noise_product,
  input  logic [127:0] lane_weights,
  input  logic [127:0] lane_boosts,
  output logic [15:0]  coefficient,
  output logic [15:0]  out_data
);

  // stage valids and store write selects
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid11;
  logic valid12;
  logic valid13;
  logic valid14;
  logic [15:0] write_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid12 <= 1'b0;
      valid13 <= 1'b0;
      valid14 <= 1'b0;
      write_select <= '0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid12 <= valid11;
      valid13 <= valid12;
      valid14 <= valid13;
      write_select <= in_store ? (16'd1 << in_phase) : 16'd0;
    end
  end

  // input bank
  logic input_clk;
  logic signed [15:0] x1;
  logic first1;

  sliven_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    x1 <= in_data;
    first1 <= in_first;
  end

  assign coefficient = x1;

  // coefficient store, one entry per phase
  logic [15:0] stored [16];

  for (genvar entry = 0; entry < 16; entry++) begin : g_store
    logic entry_clk;
    logic [15:0] value;

    sliven_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= x1;
    end

    assign stored[entry] = value;
  end

  // square operands
  logic stage2_clk;
  logic signed [15:0] x2;
  logic signed [15:0] previous2;

  sliven_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(valid1),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    x2 <= x1;
    previous2 <= first1 ? x1 : stored[stage1_phase];
  end

  // squares and weight
  logic signed [31:0] square_current;
  logic signed [31:0] square_previous;
  logic stage3_current_clk;
  logic stage3_previous_clk;
  logic [30:0] square3;
  logic [30:0] previous_square3;
  logic [7:0] weight3;

  assign square_current = x2 * x2;
  assign square_previous = previous2 * previous2;

  sliven_clock_gate u_stage3_current_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(stage3_current_clk)
  );

  sliven_clock_gate u_stage3_previous_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(stage3_previous_clk)
  );

  always_ff @(posedge stage3_current_clk) begin
    square3 <= square_current[30:0];
    weight3 <= lane_weights[8*stage2_phase +: 8];
  end

  always_ff @(posedge stage3_previous_clk) begin
    previous_square3 <= square_previous[30:0];
  end

  // energy and noise
  logic [31:0] square_sum;
  logic [39:0] weighted_noise;
  logic stage4_clk;
  logic [30:0] energy4;
  logic [23:0] noise4;

  assign square_sum = square3 + previous_square3;
  assign weighted_noise = weight3 * noise_product;

  sliven_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(valid3),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    energy4 <= square_sum[31:1];
    noise4 <= weighted_noise[39:16];
  end

  // gain
  logic [11:0] gain11;

  sliven_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid4),
    .energy(energy4),
    .noise(noise4),
    .out_valid(valid11),
    .gain(gain11)
  );

  // coefficient, boost and gain
  logic stage12_clk;
  logic signed [15:0] x12;
  logic [7:0] boost12;
  logic [11:0] gain12;

  sliven_clock_gate u_stage12_gate (
    .clk(clk),
    .enable(valid11),
    .test_enable(scan_en),
    .gated_clk(stage12_clk)
  );

  // Read X back from the store instead of carrying it through the divider.
  // The next block writes this entry six clocks later at the earliest, so the read still sees this block.
  always_ff @(posedge stage12_clk) begin
    x12 <= stored[gain_phase];
    boost12 <= lane_boosts[8*gain_phase +: 8];
    gain12 <= gain11;
  end

  // boosted coefficient
  // X G B is formed as (X B) G, which is exact, so that each clock holds one short product.
  logic signed [23:0] boosted;
  logic stage13_clk;
  logic signed [23:0] boosted13;
  logic [11:0] gain13;

  assign boosted = x12 * $signed({1'b0, boost12});

  sliven_clock_gate u_stage13_gate (
    .clk(clk),
    .enable(valid12),
    .test_enable(scan_en),
    .gated_clk(stage13_clk)
  );

  always_ff @(posedge stage13_clk) begin
    boosted13 <= boosted;
    gain13 <= gain12;
  end

  // partial products with the gain
  logic signed [29:0] low_product;
  logic signed [29:0] high_product;
  logic stage14_clk;
  logic signed [29:0] low14;
  logic signed [29:0] high14;

  assign low_product = boosted13 * $signed({1'b0, gain13[5:0]});
  assign high_product = boosted13 * $signed({1'b0, gain13[11:6]});

  sliven_clock_gate u_stage14_gate (
    .clk(clk),
    .enable(valid13),
    .test_enable(scan_en),
    .gated_clk(stage14_clk)
  );

  always_ff @(posedge stage14_clk) begin
    low14 <= low_product;
    high14 <= high_product;
  end

  // round and saturate
  logic signed [35:0] scaled;
  logic signed [19:0] rounded;
  logic signed [15:0] saturated;
  logic output_clk;

  assign scaled = (36'(high14) <<< 6) + 36'(low14) + 36'sd32768;
  assign rounded = scaled[35:16];
  assign saturated = rounded > 20'sd32767 ? 16'sh7fff : rounded < -20'sd32768 ? 16'sh8000 : rounded[15:0];

  sliven_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid14),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= saturated;
  end

endmodule
