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

  // two quotient bits and the 30-bit remainder of a double step
  function automatic logic [31:0] double_step(input logic [30:0] dividend, input logic [30:0] divisor);
    logic [31:0] first_trial;
    logic [31:0] second_trial;
    logic [31:0] dividend_word;
    logic [31:0] divisor_word;
    logic [31:0] twice_divisor_word;
    logic [31:0] partial_sum;
    logic [31:0] partial_carry;
    logic [31:0] third_trial;
    logic first_bit;
    logic second_bit;
    logic [29:0] remainder;

    // Form A - d, and 2A - d for a first bit of 0.
    // Double A within the remainder's 30 bits, as two single steps would.
    first_trial = {1'b0, dividend} - {1'b0, divisor};
    second_trial = {1'b0, dividend[29:0], 1'b0} - {1'b0, divisor};

    // Form 2A - 3d for a first bit of 1 as (2A + 1) + (-d - 1) + (-2d - 1) + 1.
    // A carry-save layer adds the three words, so that one adder forms the difference.
    dividend_word = {dividend, 1'b1};
    divisor_word = ~{1'b0, divisor};
    twice_divisor_word = ~{divisor, 1'b0};
    partial_sum = dividend_word ^ divisor_word ^ twice_divisor_word;
    partial_carry = (dividend_word & divisor_word) | (dividend_word & twice_divisor_word)
      | (divisor_word & twice_divisor_word);
    third_trial = partial_sum + {partial_carry[30:0], 1'b1};

    // Select the bits and the remainder by AND-OR terms.
    // A choice between the two second trials lets synthesis share one adder behind the first trial's sign.
    first_bit = !first_trial[31];
    second_bit = (first_bit && !third_trial[31]) || (!first_bit && !second_trial[31]);
    remainder = ({30{first_bit && second_bit}} & third_trial[29:0])
      | ({30{first_bit && !second_bit}} & {first_trial[28:0], 1'b0})
      | ({30{!first_bit && second_bit}} & second_trial[29:0])
      | ({30{!first_bit && !second_bit}} & {dividend[28:0], 1'b0});
    double_step = {first_bit, second_bit, remainder};
  endfunction

  // stage valids
  logic start_valid;
  logic [5:0] step_valid;
  logic [5:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      step_valid <= '0;
    end else begin
      start_valid <= in_valid;
      step_valid <= {step_valid[4:0], start_valid};
    end
  end

  assign stage_valid = {step_valid[4:0], start_valid};
  assign out_valid = step_valid[5];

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

  // double steps, quotient bits 11 and 10 first
  for (genvar step = 0; step < 5; step++) begin : g_step
    logic [30:0] dividend;
    logic [30:0] divisor_in;
    logic [31:0] result;
    logic [2*step+1:0] quotient_next;
    logic divisor_clk;
    logic remainder_clk;
    logic [30:0] divisor;
    logic [2*step+1:0] quotient;
    logic [29:0] remainder;

    assign result = double_step(dividend, divisor_in);

    if (step == 0) begin : g_source
      assign dividend = start_remainder;
      assign divisor_in = start_divisor;
      assign quotient_next = result[31:30];
    end else begin : g_source
      assign dividend = {g_step[step-1].remainder, 1'b0};
      assign divisor_in = g_step[step-1].divisor;
      assign quotient_next = {g_step[step-1].quotient, result[31:30]};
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
      remainder <= result[29:0];
    end
  end

  // last double step keeps only the quotient
  logic [31:0] last_result;
  logic last_clk;

  assign last_result = double_step({g_step[4].remainder, 1'b0}, g_step[4].divisor);

  sliven_clock_gate u_last_gate (
    .clk(clk),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    gain <= {g_step[4].quotient, last_result[31:30]};
  end

  zero_gain: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid && $past(in_valid && energy <= 31'(noise), 7) |-> gain == 12'd0);

endmodule
