// Gain divider

module sliven_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [30:0] energy,
  input  logic [23:0] noise,
  output logic        out_valid,
  output logic [11:0] gain
);

  // stage valids
  logic start_valid;
  logic [11:0] step_valid;
  logic [12:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      step_valid <= '0;
    end else begin
      start_valid <= in_valid;
      step_valid <= {step_valid[10:0], start_valid};
    end
  end

  assign stage_valid = {step_valid, start_valid};
  assign out_valid = stage_valid[12];

  // dividend
  logic [31:0] difference;
  logic positive;
  logic start_divisor_clk;
  logic start_remainder_clk;
  logic [30:0] start_divisor;
  logic [30:0] start_remainder;

  assign difference = {1'b0, energy} - {8'd0, noise};
  assign positive = !difference[31] && difference[30:0] != 31'd0;

  sliven_clock_gate u_start_divisor_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(start_divisor_clk)
  );

  sliven_clock_gate u_start_remainder_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(start_remainder_clk)
  );

  // Force the divisor odd where the gain is zero, so that E = 0 divides a zero dividend by a nonzero value.
  always_ff @(posedge start_divisor_clk) begin
    start_divisor <= {energy[30:1], energy[0] || !positive};
  end

  always_ff @(posedge start_remainder_clk) begin
    start_remainder <= positive ? difference[30:0] : 31'd0;
  end

  // restoring steps, quotient bit 11 first
  for (genvar step = 0; step < 11; step++) begin : g_step
    logic [30:0] dividend;
    logic [30:0] divisor_in;
    logic [step:0] quotient_next;
    logic [31:0] trial;
    logic quotient_bit;
    logic divisor_clk;
    logic remainder_clk;
    logic [30:0] divisor;
    logic [step:0] quotient;
    logic [29:0] remainder;

    assign trial = {1'b0, dividend} - {1'b0, divisor_in};
    assign quotient_bit = !trial[31];

    if (step == 0) begin : g_source
      assign dividend = start_remainder;
      assign divisor_in = start_divisor;
      assign quotient_next = quotient_bit;
    end else begin : g_source
      assign dividend = {g_step[step-1].remainder, 1'b0};
      assign divisor_in = g_step[step-1].divisor;
      assign quotient_next = {g_step[step-1].quotient, quotient_bit};
    end

    sliven_clock_gate u_divisor_gate (
      .clk(clk),
      .enable(stage_valid[step]),
      .test_enable(scan_en),
      .gated_clk(divisor_clk)
    );

    sliven_clock_gate u_remainder_gate (
      .clk(clk),
      .enable(stage_valid[step]),
      .test_enable(scan_en),
      .gated_clk(remainder_clk)
    );

    always_ff @(posedge divisor_clk) begin
      divisor <= divisor_in;
      quotient <= quotient_next;
    end

    always_ff @(posedge remainder_clk) begin
      remainder <= quotient_bit ? trial[29:0] : dividend[29:0];
    end
  end

  // last step keeps only the quotient
  logic [31:0] last_trial;
  logic last_clk;

  assign last_trial = {1'b0, g_step[10].remainder, 1'b0} - {1'b0, g_step[10].divisor};

  sliven_clock_gate u_last_gate (
    .clk(clk),
    .enable(stage_valid[11]),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    gain <= {g_step[10].quotient, !last_trial[31]};
  end

endmodule
