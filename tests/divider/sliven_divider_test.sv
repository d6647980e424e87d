// Divider unit test

module sliven_divider_test;

  localparam int LATENCY = 7;
  localparam int RANDOM_PAIRS = 300000;
  localparam int WIDE_PAIRS = 100000;
  localparam int MOST_ERRORS = 10;
  localparam longint unsigned TOP_ENERGY = 64'd1 << 30;
  localparam longint unsigned TOP_NOISE = (64'd1 << 24) - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [30:0] energy = '0;
  logic [23:0] noise = '0;
  logic out_valid;
  logic [11:0] gain;

  sliven_divider dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .energy(energy),
    .noise(noise),
    .out_valid(out_valid),
    .gain(gain)
  );

  always #5 clk = !clk;

  // the specification's gain
  function automatic logic [11:0] exact_gain(input longint unsigned e, input longint unsigned n);
    if (e <= n) begin
      return 12'd0;
    end
    return 12'((64'd2048 * (e - n)) / e);
  endfunction

  // Divide one bit a stage with a 30-bit remainder, the reference for E above 2^30.
  function automatic logic [11:0] one_bit_gain(input logic [30:0] e, input logic [23:0] n);
    logic [31:0] difference;
    logic positive;
    logic [30:0] divisor;
    logic [30:0] dividend;
    logic [31:0] trial;
    logic [29:0] remainder;
    logic [11:0] quotient;

    difference = {1'b0, e} - {8'd0, n};
    positive = !difference[31] && difference[30:0] != 31'd0;
    divisor = {e[30:1], e[0] || !positive};
    dividend = positive ? difference[30:0] : 31'd0;
    for (int position = 11; position >= 0; position--) begin
      trial = {1'b0, dividend} - {1'b0, divisor};
      quotient[position] = !trial[31];
      remainder = quotient[position] ? trial[29:0] : dividend[29:0];
      dividend = {remainder, 1'b0};
    end
    return quotient;
  endfunction

  // scoreboard
  typedef struct {
    logic [30:0] energy;
    logic [23:0] noise;
    logic [11:0] gain;
    longint cycle;
  } expected_t;

  expected_t expected [$];
  longint cycle = 0;
  int sent = 0;
  int checked = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MOST_ERRORS) begin
      $display("divider_test: ERROR %s", message);
    end
  endfunction

  // Count clocks on the rising edge, and drive and check on the falling one.
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("output at cycle %0d with no input in flight", cycle));
      end else begin
        expected_t head;
        head = expected.pop_front();
        checked++;
        if (cycle - head.cycle != longint'(LATENCY)) begin
          fail($sformatf("E %0d N %0d left after %0d clocks", head.energy, head.noise, cycle - head.cycle));
        end
        if (gain !== head.gain) begin
          fail($sformatf("E %0d N %0d gave G %0d, expected %0d", head.energy, head.noise, gain, head.gain));
        end
      end
    end
  end

  // Drive one pair in the next clock, against the exact gain or, above 2^30, one bit a stage.
  task automatic send(input longint unsigned e, input longint unsigned n);
    expected_t item;

    @(negedge clk);
    in_valid = 1'b1;
    energy = 31'(e);
    noise = 24'(n);
    item.energy = energy;
    item.noise = noise;
    item.gain = e <= TOP_ENERGY ? exact_gain(e, n) : one_bit_gain(energy, noise);
    item.cycle = cycle;
    if (e <= TOP_ENERGY && one_bit_gain(energy, noise) !== item.gain) begin
      fail($sformatf("E %0d N %0d: the one-bit reference gives %0d against %0d", e, n, one_bit_gain(energy, noise),
        item.gain));
    end
    expected.push_back(item);
    sent++;
  endtask

  // Idle for some clocks with changing operands, which the divider must ignore.
  task automatic idle(input int clocks);
    repeat (clocks) begin
      @(negedge clk);
      in_valid = 1'b0;
      energy = 31'($urandom);
      noise = 24'($urandom);
    end
  endtask

  task automatic drain();
    idle(LATENCY + 2);
    if (expected.size() != 0) begin
      fail($sformatf("%0d results never left", expected.size()));
      expected.delete();
    end
  endtask

  // a random energy of a random bit length, so that small values are drawn as often as large ones
  function automatic longint unsigned random_length(input int most_bits);
    int length;
    longint unsigned value;

    length = $urandom_range(most_bits, 0);
    value = {$urandom, $urandom};
    return length == 0 ? 64'd0 : value & ((64'd1 << length) - 1);
  endfunction

  initial begin
    longint unsigned e;
    longint unsigned n;
    int start_errors;

    void'($urandom(1));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // edge cases
    $display("divider_test: edge cases");
    send(0, 0);
    send(0, 1);
    send(0, TOP_NOISE);
    send(1, 0);
    send(1, 1);
    send(1, 2);
    send(2, 1);
    send(3, 1);
    send(2, 5);
    send(1000, 1000);
    send(1001, 1000);
    send(999, 1000);
    send(TOP_NOISE, TOP_NOISE);
    send(TOP_NOISE + 1, TOP_NOISE);
    send(TOP_NOISE - 1, TOP_NOISE);
    send(TOP_ENERGY, 0);
    send(TOP_ENERGY, 1);
    send(TOP_ENERGY, TOP_NOISE);
    send(TOP_ENERGY - 1, 0);
    send(TOP_ENERGY - 1, TOP_NOISE);
    send(TOP_ENERGY / 2, 1);
    send(TOP_ENERGY / 2 + 1, 0);
    send(4096, 2);
    send(4096, 2047);
    send(4096, 2048);
    send(4095, 1);
    send(2048, 1);
    send(2049, 1);
    send(12345, 12344);
    send(TOP_NOISE * 2, TOP_NOISE);
    send(TOP_NOISE * 2 + 1, TOP_NOISE);
    for (int position = 0; position <= 30; position++) begin
      send(64'd1 << position, 0);
      send(64'd1 << position, 1);
      send((64'd1 << position) + 1, 1);
    end
    drain();
    $display("divider_test: %0d edge cases checked, %0d errors", checked, errors);

    // random pairs in use, back to back with gaps
    $display("divider_test: %0d random pairs with E up to 2^30", RANDOM_PAIRS);
    for (int index = 0; index < RANDOM_PAIRS; index++) begin
      case (index % 4)
        0: begin
          e = {$urandom, $urandom} % (TOP_ENERGY + 1);
          n = 64'($urandom_range(32'(TOP_NOISE), 0));
        end
        1: begin
          e = random_length(30);
          n = random_length(24);
        end
        2: begin
          n = random_length(24);
          e = n + 64'($urandom_range(8, 0)) - 4;
          e = e > TOP_ENERGY ? 64'd0 : e;
        end
        default: begin
          e = random_length(30);
          n = e >> $urandom_range(12, 0);
          n = n > TOP_NOISE ? TOP_NOISE : n;
        end
      endcase
      send(e, n);
      if ($urandom_range(7, 0) == 0) begin
        idle($urandom_range(LATENCY + 1, 1));
      end
    end
    drain();
    $display("divider_test: %0d pairs checked, %0d errors", checked, errors);

    // E above 2^30, which the lanes never form, against one bit a stage
    $display("divider_test: %0d random pairs with E above 2^30 against one bit a stage", WIDE_PAIRS);
    for (int index = 0; index < WIDE_PAIRS; index++) begin
      e = TOP_ENERGY + 1 + ({$urandom, $urandom} % (TOP_ENERGY - 1));
      n = index % 2 == 0 ? 64'($urandom_range(32'(TOP_NOISE), 0)) : random_length(24);
      send(e, n);
    end
    send((64'd1 << 31) - 1, 0);
    send((64'd1 << 31) - 1, 1);
    send((64'd1 << 31) - 1, TOP_NOISE);
    drain();
    $display("divider_test: %0d pairs checked, %0d errors", checked, errors);

    // Reset with results in flight. None of them may leave.
    $display("divider_test: core reset with %0d pairs in flight", LATENCY - 2);
    start_errors = errors;
    for (int index = 0; index < LATENCY - 2; index++) begin
      send(TOP_ENERGY - 64'(index), 64'(index));
    end
    @(negedge clk);
    in_valid = 1'b0;
    rst_n = 1'b0;
    expected.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    idle(LATENCY + 2);
    send(5000, 1000);
    drain();
    $display("divider_test: reset in flight, %0d errors", errors - start_errors);

    if (errors == 0 && checked == sent - (LATENCY - 2)) begin
      $display("divider_test: %0d of %0d pairs checked", checked, sent);
      $display("DIVIDER TEST PASS");
    end else begin
      $display("divider_test: %0d errors, %0d of %0d pairs checked", errors, checked, sent);
      $display("DIVIDER TEST FAIL");
      $error("divider test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd10 * (RANDOM_PAIRS * 3 + WIDE_PAIRS * 2 + 10000));
    $display("DIVIDER TEST FAIL: watchdog");
    $fatal(1, "divider test ran too long");
  end

endmodule
