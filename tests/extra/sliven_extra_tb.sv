// Sliven-WTS extra testbench

`timescale 1ns/1ps

module sliven_extra_tb;

  localparam int LINE = 1280;
  localparam int LINES = 8;
  localparam int FRAME_WORDS = LINES * LINE;
  localparam int P_FULL = 1292;
  localparam int LATENCY_LINES = 12;
  localparam int DELAY = 32;
  localparam int WINDOW_CLOCKS = 2048;
  localparam int RING_RESET_CYCLES = 4;
  localparam logic [7:0] NODE = 8'h5A;

  string test_name = "peak";
  real clk_period_ns = 7.692;
  real ring_period_ns = 40.0;
  int core_reset_cycles = 0;
  int errors = 0;
  int reported = 0;

  // Clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit ring_run = 1;
  longint cycle = 0;

  always begin
    #(clk_period_ns / 2.0);
    clk = ~clk;
  end

  initial begin
    #(ring_period_ns * 0.37);
    forever begin
      #(ring_period_ns / 2.0);
      if (ring_run || ring_clk) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [15:0] pix_in_tdata = '0;
  logic pix_in_tvalid = 1'b0;
  logic pix_in_tuser = 1'b0;
  logic pix_in_tlast = 1'b0;
  logic [15:0] pix_out_tdata;
  logic pix_out_tvalid;
  logic pix_out_tuser;
  logic pix_out_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [15:0] scan_out;

  sliven_wts dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .pix_in_tdata(pix_in_tdata),
    .pix_in_tvalid(pix_in_tvalid),
    .pix_in_tuser(pix_in_tuser),
    .pix_in_tlast(pix_in_tlast),
    .clk(clk),
    .rst_n(rst_n),
    .pix_out_tdata(pix_out_tdata),
    .pix_out_tvalid(pix_out_tvalid),
    .pix_out_tuser(pix_out_tuser),
    .pix_out_tlast(pix_out_tlast),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  function automatic void fail(input string message);
    errors++;
    if (reported < 20) $display("ERROR %.1f ns, cycle %0d: %s", $realtime, cycle, message);
    reported++;
  endfunction

  // Case data

  logic [11:0] frame_pixels [FRAME_WORDS];
  logic [11:0] expected_pixels [FRAME_WORDS];
  logic [15:0] staged_words [131];
  logic [15:0] file_words [FRAME_WORDS + 1];

  // Load a hex file and check that it held exactly the expected number of words
  task automatic load_words(input string path);
    foreach (file_words[i]) file_words[i] = 16'hFFFF;
    $readmemh(path, file_words);
    for (int i = 0; i < FRAME_WORDS; i++) begin
      if (file_words[i] === 16'hFFFF || $isunknown(file_words[i])) begin
        fail($sformatf("%s holds %0d words, expected %0d", path, i, FRAME_WORDS));
        return;
      end
    end
    if (file_words[FRAME_WORDS] !== 16'hFFFF) fail($sformatf("%s holds more than %0d words", path, FRAME_WORDS));
    $display("loaded %s, %0d pixels", path, FRAME_WORDS);
  endtask

  task automatic load_frame(input string path);
    load_words(path);
    foreach (frame_pixels[i]) frame_pixels[i] = file_words[i][11:0];
  endtask

  task automatic load_expected(input string path);
    load_words(path);
    foreach (expected_pixels[i]) expected_pixels[i] = file_words[i][11:0];
  endtask

  task automatic load_params(input string path);
    foreach (file_words[i]) file_words[i] = 16'hFFFF;
    $readmemh(path, file_words, 0, 131);
    for (int i = 0; i < 131; i++) begin
      if (file_words[i] === 16'hFFFF || $isunknown(file_words[i])) begin
        fail($sformatf("%s holds %0d values, expected 131", path, i));
        return;
      end
      staged_words[i] = file_words[i];
    end
    if (file_words[131] !== 16'hFFFF) fail($sformatf("%s holds more than 131 values", path));
    $display("loaded %s", path);
  endtask

  // Ring frames

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Send four bytes and one idle byte, and return the byte that leaves in place of byte 3
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] answer);
    logic [7:0] bytes [4];
    bytes = '{NODE, command, address, data};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    answer = ring_out_data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] answer;
    ring_frame(8'h01, address, data, answer);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_frame(8'h02, address, 8'h00, data);
  endtask

  // Write the loaded parameter set and read every register back
  task automatic write_params();
    logic [7:0] data;
    logic [7:0] values [256];
    values[8'h00] = staged_words[0][7:0];
    values[8'h01] = staged_words[0][15:8];
    values[8'h02] = staged_words[1][7:0];
    values[8'h03] = staged_words[1][15:8];
    values[8'h04] = staged_words[2][7:0];
    for (int f = 0; f < 64; f++) begin
      values[8'h40 + f] = staged_words[3 + f][7:0];
      values[8'h80 + f] = staged_words[67 + f][7:0];
    end
    for (int address = 0; address < 256; address++) begin
      if (address <= 4 || (address >= 8'h40 && address <= 8'hBF)) ring_write(8'(address), values[address]);
    end
    ring_cycles(3);
    for (int address = 0; address < 256; address++) begin
      if (address <= 4 || (address >= 8'h40 && address <= 8'hBF)) begin
        ring_read(8'(address), data);
        if (data !== values[address])
          fail($sformatf("register %02h reads %02h, written %02h", address, data, values[address]));
      end
    end
    $display("wrote and read back 133 registers at cycle %0d", cycle);
  endtask

  task automatic check_status(input logic [7:0] expected, input logic [7:0] mask);
    logic [7:0] data;
    ring_read(8'h05, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("status reads %02h, expected %02h under mask %02h", data, expected, mask));
    $display("status %02h at cycle %0d", data, cycle);
  endtask

  // Resets

  bit input_on = 0;
  int input_generation = 0;
  bit expect_on = 0;
  longint expected_start = 0;
  int expected_index = 0;

  task automatic both_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_period_ns * RING_RESET_CYCLES);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);
    @(negedge clk);
    $display("out of reset at cycle %0d", cycle);
  endtask

  // Assert rst_n for its minimum length at a falling edge of clk, and drop the frame that it cuts
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    expect_on = 0;
    input_generation++;
    input_on = 0;
    pix_in_tvalid = 1'b0;
    pix_in_tuser = 1'b0;
    pix_in_tlast = 1'b0;
    $display("rst_n asserted at cycle %0d", cycle);
    repeat (core_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Pixel input

  // Drive the loaded frame from the given clock on, one pixel a clock along a line, until a core reset cuts it
  task automatic send_frame(input longint start);
    int generation;
    generation = input_generation;
    while (cycle < start) @(negedge clk);
    input_on = 1;
    for (int line = 0; line < LINES && generation == input_generation; line++) begin
      while (cycle < start + longint'(line) * P_FULL) @(negedge clk);
      for (int column = 0; column < LINE && generation == input_generation; column++) begin
        pix_in_tvalid = 1'b1;
        pix_in_tuser = (line == 0 && column == 0);
        pix_in_tlast = (column == LINE - 1);
        pix_in_tdata = {4'h0, frame_pixels[line * LINE + column]};
        @(negedge clk);
      end
      pix_in_tvalid = 1'b0;
      pix_in_tuser = 1'b0;
      pix_in_tlast = 1'b0;
      pix_in_tdata = '0;
    end
    if (generation == input_generation) input_on = 0;
  endtask

  // Expect the frame that starts at the given clock, every pixel at its own clock
  function automatic void expect_frame(input longint start);
    expected_start = start;
    expected_index = 0;
    expect_on = 1;
  endfunction

  // Output check

  always @(negedge clk) begin
    if (rst_n && pix_out_tvalid) begin
      if (!expect_on) begin
        fail($sformatf("pixel %03h with no frame expected", pix_out_tdata));
      end else begin
        int line;
        int column;
        longint due;
        line = expected_index / LINE;
        column = expected_index % LINE;
        due = expected_start + longint'(line + LATENCY_LINES) * P_FULL + DELAY + column;
        if (pix_out_tdata !== {4'h0, expected_pixels[expected_index]} || pix_out_tuser !== (expected_index == 0)
            || pix_out_tlast !== (column == LINE - 1) || cycle != due)
          fail($sformatf("pixel (%0d, %0d) at cycle %0d: data %03h, tuser %b, tlast %b, expected %03h at cycle %0d",
                         line, column, cycle, pix_out_tdata, pix_out_tuser, pix_out_tlast,
                         expected_pixels[expected_index], due));
        expected_index++;
        if (expected_index == FRAME_WORDS) begin
          expect_on = 0;
          $display("frame output complete at cycle %0d", cycle);
        end
      end
    end else if (rst_n && {pix_out_tuser, pix_out_tlast, pix_out_tdata} !== '0) begin
      fail($sformatf("outputs tuser %b, tlast %b, data %h while pix_out_tvalid is low", pix_out_tuser,
                     pix_out_tlast, pix_out_tdata));
    end
  end

  task automatic wait_output();
    while (expect_on) @(negedge clk);
    repeat (100) @(negedge clk);
  endtask

  // Tests

  // The peak frame drives every coefficient of lanes 2 and 3 to its largest value, with the reset values
  task automatic test_peak();
    load_frame("tests/extra/cases/peak.hex");
    load_expected("tests/extra/cases/peak.reset.hex");
    expect_frame(cycle + 200);
    send_frame(cycle + 200);
    wait_output();
    check_status(8'h00, 8'h07);
  endtask

  // Stage a parameter set with noise, cut a frame with rst_n in each of its three bands, and let the frame
  // after each reset miss its copy with ring_clk stopped. That frame must keep the reset values.
  task automatic test_reset_missed();
    longint start;
    load_frame("tests/cases/frames/f8a.hex");
    load_params("tests/cases/params/strong.hex");
    write_params();
    for (int band = 0; band < 3; band++) begin
      load_expected("tests/cases/expected/f8a.strong.hex");
      start = cycle + 100;
      expect_frame(start);
      fork
        send_frame(start);
      join_none
      while (cycle < start + longint'(4 * band + 4) * P_FULL - 256 + 1000 + 333 * band) @(negedge clk);
      core_reset();

      // Stop ring_clk from before the start of frame to past the end of its copy window
      load_expected("tests/cases/expected/f8a.reset.hex");
      ring_cycles(2);
      ring_run = 0;
      start = cycle + 200;
      expect_frame(start);
      fork
        send_frame(start);
      join_none
      while (cycle < start + WINDOW_CLOCKS + 200) @(negedge clk);
      ring_run = 1;
      ring_cycles(8);
      check_status(8'h01, 8'h01);
      wait_output();
      while (input_on) @(negedge clk);
    end

    // The next frame copies the staged set again
    load_expected("tests/cases/expected/f8a.strong.hex");
    start = cycle + 200;
    expect_frame(start);
    send_frame(start);
    wait_output();
    check_status(8'h00, 8'h01);
  endtask

  // Cut a frame with rst_n in band 1 at each clock of one block slot, so that the reset meets rows that the
  // inverse transform hands to the overlap-add, and start the next frame right after each reset. A whole frame
  // must then come out on the reset values.
  task automatic test_reset_rows();
    longint start;
    load_frame("tests/cases/frames/f8a.hex");
    load_expected("tests/cases/expected/f8a.reset.hex");
    for (int phase = 0; phase < 16; phase++) begin
      start = cycle + 200;
      expect_frame(start);
      fork
        send_frame(start);
      join_none
      while (cycle < start + 8 * P_FULL - 256 + 1000 + phase) @(negedge clk);
      core_reset();
    end

    start = cycle + 200;
    expect_frame(start);
    send_frame(start);
    wait_output();
    check_status(8'h00, 8'h07);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));

    // Cover four ring clocks that run 100 ppm slow, as the core reset's minimum length requires
    core_reset_cycles = 1;
    while (core_reset_cycles * clk_period_ns < RING_RESET_CYCLES * ring_period_ns * 1.0001) core_reset_cycles++;
    $display("test %s, clk period %.3f ns, ring period %.1f ns, core reset %0d clk cycles", test_name, clk_period_ns,
             ring_period_ns, core_reset_cycles);
    both_resets();
    case (test_name)
      "peak": test_peak();
      "reset_missed": test_reset_missed();
      "reset_rows": test_reset_rows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // Stop a run that hangs
  initial begin
    #(3_000_000.0);
    fail("watchdog: the run did not finish within 3 ms of simulated time");
    finish();
  end

  function automatic void finish();
    $display("test %s: %0d errors at cycle %0d", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
