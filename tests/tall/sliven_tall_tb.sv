// Sliven-WTS tall-frame testbench

`timescale 1ns/1ps

module sliven_tall_tb;

  localparam int LINE = 1280;
  localparam int LATENCY_LINES = 12;
  localparam int BLANK_LINES = 8;
  localparam int WINDOW_END = 2048 + 400;
  localparam int P_FULL = 1292;
  localparam int P_HALF = 2584;
  localparam int POOL_WORDS = 1 << 19;
  localparam int MAX_FRAMES = 8;
  localparam int MISS_SLACK = 64;
  localparam int REPORT_LIMIT = 40;
  localparam int LINE_REPORT_LIMIT = 120;
  localparam logic [12:0] EMPTY = 13'h1000;

  string test_name = "tall12";
  string cases_dir = "build/tall/cases";
  real clk_period_ns = 7.692;
  real clk_high_ns = 3.846;
  real clk_low_ns = 3.846;
  real ring_period_ns = 40.0;
  real ring_phase = 0.37;
  int delay = 32;
  int errors = 0;
  int reported = 0;

  // Clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  // Build the clk period from whole picoseconds, as two phases of whole picoseconds, so that an edge predicted
  // hundreds of thousands of clocks ahead falls exactly on the simulated one.
  function automatic void set_period();
    longint period_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = longint'(clk_period_ns * 1000.0);
    clk_period_ns = real'(period_ps) / 1000.0;
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
  endfunction

  initial begin
    set_period();
    forever begin
      #(clk ? clk_high_ns : clk_low_ns);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #(ring_period_ns * ring_phase);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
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

  sliven_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  function automatic void fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("ERROR %.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // Case files

  logic [12:0] pool [POOL_WORDS];
  int pool_next = 0;
  logic [7:0] images [8][256];
  int image_of [string];
  int image_count = 0;

  // Load a hex file and check that it held exactly the expected number of words
  function automatic int load(input string path, input int words);
    int base;
    base = pool_next;
    if (base + words + 1 > POOL_WORDS) begin
      fail($sformatf("no room to load %s", path));
      return 0;
    end
    for (int i = 0; i <= words; i++) pool[base + i] = EMPTY;
    $readmemh(path, pool, base);
    for (int i = 0; i < words; i++) begin
      if (pool[base + i] === EMPTY || $isunknown(pool[base + i])) begin
        fail($sformatf("%s holds %0d words, expected %0d", path, i, words));
        return base;
      end
    end
    if (pool[base + words] !== EMPTY) fail($sformatf("%s holds more than %0d words", path, words));
    pool_next = base + words + 1;
    $display("loaded %s, %0d words", path, words);
    return base;
  endfunction

  // Read a parameter set into a register image
  function automatic int params(input string name);
    logic [16:0] words [132];
    string path;
    int index;
    if (image_of.exists(name)) return image_of[name];
    path = {cases_dir, "/params/", name, ".hex"};
    foreach (words[i]) words[i] = 17'h10000;
    $readmemh(path, words);
    for (int i = 0; i < 131; i++) begin
      if (words[i][16] !== 1'b0) begin
        fail($sformatf("%s holds %0d values, expected 131", path, i));
        break;
      end
    end
    if (words[131][16] !== 1'b1) fail($sformatf("%s holds more than 131 values", path));
    index = image_count++;
    for (int address = 0; address < 256; address++) images[index][address] = u_ring.reset_value(8'(address));
    images[index][8'h00] = words[0][7:0];
    images[index][8'h01] = words[0][15:8];
    images[index][8'h02] = words[1][7:0];
    images[index][8'h03] = words[1][15:8];
    images[index][8'h04] = words[2][7:0] & 8'h01;
    for (int f = 0; f < 64; f++) begin
      images[index][8'h40 + f] = words[3 + f][7:0];
      images[index][8'h80 + f] = words[67 + f][7:0];
    end
    image_of[name] = index;
    $display("loaded %s", path);
    return index;
  endfunction

  // Ring access

  // Write every register in which the staging model differs from the set, then read all of them back
  task automatic write_params(input string name);
    int index;
    int count;
    logic [7:0] data;
    index = params(name);
    count = 0;
    for (int address = 0; address < 256; address++) begin
      if (u_ring.writable(8'(address)) && u_ring.staging[address] !== images[index][address]) begin
        u_ring.write(8'(address), images[index][address]);
        count++;
      end
    end
    for (int address = 0; address < 256; address++) begin
      if (u_ring.writable(8'(address))) u_ring.read(8'(address), data);
    end
    $display("wrote %0d registers for parameter set %s and read all back, cycle %0d", count, name, cycle);
  endtask

  // Every status bit must stay clear in these runs
  task automatic check_status(input string what);
    logic [7:0] data;
    u_ring.read_status(8'h00, 8'h07, data);
    $display("status %02h %s, cycle %0d", data, what, cycle);
  endtask

  // Frame schedule

  longint frame_start [MAX_FRAMES];
  int frame_period [MAX_FRAMES];
  int frame_spacing [MAX_FRAMES];
  int frame_lines [MAX_FRAMES];
  int frame_offset [MAX_FRAMES];
  int expected_offset [MAX_FRAMES];
  string frame_name [MAX_FRAMES];
  string frame_params [MAX_FRAMES];
  int frame_count = 0;

  function automatic longint line_start(input int index, input int line);
    return frame_start[index] + longint'(line) * frame_period[index];
  endfunction

  function automatic longint frame_end(input int index);
    return line_start(index, frame_lines[index] - 1) + longint'(LINE - 1) * frame_spacing[index] + 1;
  endfunction

  function automatic longint output_due(input int index, input int line, input int column);
    return line_start(index, line + LATENCY_LINES) + delay + longint'(column) * frame_spacing[index];
  endfunction

  function automatic void schedule(input string name, input string set, input int lines, input longint start,
                                   input int period, input int spacing);
    int index;
    index = frame_count++;
    frame_name[index] = name;
    frame_params[index] = set;
    frame_lines[index] = lines;
    frame_start[index] = start;
    frame_period[index] = period;
    frame_spacing[index] = spacing;
    frame_offset[index] = load({cases_dir, "/frames/", name, ".hex"}, lines * LINE);
    expected_offset[index] = load({cases_dir, "/expected/", name, ".", set, ".hex"}, lines * LINE);
    if (start <= cycle) fail($sformatf("frame %0d scheduled at cycle %0d, in the past", index, start));
    if (index > 0 && start < line_start(index - 1, frame_lines[index - 1] + BLANK_LINES))
      fail($sformatf("frame %0d starts before the blanking of frame %0d ends", index, index - 1));
    $display("frame %0d: %s with %s, %0d lines from cycle %0d, P %0d, spacing %0d", index, name, set, lines, start,
             period, spacing);
  endfunction

  // Pixel input

  int drive_index = 0;
  longint pixels_checked = 0;

  // Drive each pixel half a cycle ahead of the edge that samples it, with noise wherever no pixel is due
  always @(negedge clk) begin : pixel_driver
    longint now;
    longint offset;
    int line;
    int column;
    int phase;
    now = cycle;
    pix_in_tvalid <= 1'b0;
    pix_in_tlast <= 1'b0;
    pix_in_tuser <= ($urandom % 64 == 0);
    pix_in_tdata <= 16'($urandom);
    while (drive_index < frame_count && now >= frame_end(drive_index)) drive_index++;
    if (drive_index < frame_count && now >= frame_start[drive_index]) begin
      offset = now - frame_start[drive_index];
      line = int'(offset / frame_period[drive_index]);
      phase = int'(offset % frame_period[drive_index]);
      column = phase / frame_spacing[drive_index];
      if (phase % frame_spacing[drive_index] == 0 && column < LINE) begin
        pix_in_tvalid <= 1'b1;
        pix_in_tuser <= (line == 0 && column == 0);
        pix_in_tlast <= (column == LINE - 1);
        pix_in_tdata <= {4'($urandom), pool[frame_offset[drive_index] + line * LINE + column][11:0]};
        if (column == 0 && line % 4 == 0)
          $display("progress: cycle %0d, frame %0d input quad %0d starts, %0d pixels checked, %0d errors", now,
                   drive_index, line / 4, pixels_checked, errors);
      end
    end
  end

  // Output check

  bit monitor_on = 0;
  int head = 0;
  int head_line = 0;
  int head_column = 0;
  int data_mismatches = 0;
  int timing_errors = 0;
  int latency_excess = -1;
  int latency_excess_min = 1 << 30;
  int latency_excess_max = -(1 << 30);
  int frame_mismatches [MAX_FRAMES];
  int frame_checked [MAX_FRAMES];
  int quad_mismatches = 0;
  int line_mismatches = 0;
  int line_first_column = 0;
  int line_last_column = 0;
  string line_first = "";
  int lines_reported = 0;

  // Report a line with mismatches, with its first one
  function automatic void finish_line();
    if (line_mismatches > 0 && lines_reported < LINE_REPORT_LIMIT) begin
      lines_reported++;
      $display("MISMATCH frame %0d output line %0d: %0d pixels differ, columns %0d to %0d, first %s", head, head_line,
               line_mismatches, line_first_column, line_last_column, line_first);
    end
    line_mismatches = 0;
  endfunction

  function automatic void advance();
    head_column++;
    if (head_column < LINE) return;
    finish_line();
    head_column = 0;
    head_line++;
    if (head_line % 4 == 0)
      $display("progress: cycle %0d, frame %0d output quad %0d done, %0d of its pixels differ", cycle, head,
               head_line / 4 - 1, quad_mismatches);
    if (head_line % 4 == 0) quad_mismatches = 0;
    if (head_line < frame_lines[head]) return;
    $display("frame %0d output: %0d pixels checked, %0d differ from the model of %s with %s", head,
             frame_checked[head], frame_mismatches[head], frame_name[head], frame_params[head]);
    head_line = 0;
    head++;
  endfunction

  // Compare one output pixel with the model and its clock with the output rule
  function automatic void compare(input longint now, input logic [15:0] data, input logic user, input logic last);
    longint due;
    longint arrival;
    int excess;
    logic [11:0] expected;
    due = output_due(head, head_line, head_column);
    arrival = line_start(head, head_line) + longint'(head_column) * frame_spacing[head];
    excess = int'(now - arrival - longint'(LATENCY_LINES) * frame_period[head]);
    if (latency_excess < 0) latency_excess = excess;
    if (excess < latency_excess_min) latency_excess_min = excess;
    if (excess > latency_excess_max) latency_excess_max = excess;
    if (now != due) begin
      timing_errors++;
      fail($sformatf("frame %0d pixel (%0d, %0d) left at cycle %0d, due at %0d (S(%0d) + %0d + %0d s)", head,
                     head_line, head_column, now, due, head_line + LATENCY_LINES, delay, head_column));
    end
    if (data[15:12] !== 4'h0) fail($sformatf("frame %0d pixel (%0d, %0d): pix_out_tdata[15:12] is %h", head,
                                             head_line, head_column, data[15:12]));
    if (user !== (head_line == 0 && head_column == 0))
      fail($sformatf("frame %0d pixel (%0d, %0d) has pix_out_tuser %b", head, head_line, head_column, user));
    if (last !== (head_column == LINE - 1))
      fail($sformatf("frame %0d pixel (%0d, %0d) has pix_out_tlast %b", head, head_line, head_column, last));
    expected = pool[expected_offset[head] + head_line * LINE + head_column][11:0];
    if (data[11:0] !== expected) begin
      data_mismatches++;
      frame_mismatches[head]++;
      quad_mismatches++;
      if (line_mismatches == 0) begin
        line_first_column = head_column;
        line_first = $sformatf("column %0d at cycle %0d (%.3f ns): expected %03h, got %03h", head_column, now,
                               $realtime, expected, data[11:0]);
      end
      line_mismatches++;
      line_last_column = head_column;
      fail($sformatf("frame %0d pixel (%0d, %0d): expected %03h, got %03h", head, head_line, head_column, expected,
                     data[11:0]));
    end
    pixels_checked++;
    frame_checked[head]++;
  endfunction

  // Check the output port at every edge
  always @(posedge clk) begin : monitor
    longint now;
    now = cycle;
    if (monitor_on) begin
      if (pix_out_tvalid === 1'b1) begin
        if (head < frame_count && now >= output_due(head, head_line, head_column) - MISS_SLACK) begin
          compare(now, pix_out_tdata, pix_out_tuser, pix_out_tlast);
          advance();
        end else begin
          fail($sformatf("unexpected output pixel %03h (tuser %b, tlast %b)", pix_out_tdata[11:0], pix_out_tuser,
                         pix_out_tlast));
        end
      end else begin
        if (pix_out_tvalid !== 1'b0 || pix_out_tdata !== 16'h0000 || pix_out_tuser !== 1'b0 || pix_out_tlast !== 1'b0)
          fail($sformatf("outputs valid %b, data %h, tuser %b, tlast %b while not valid", pix_out_tvalid,
                         pix_out_tdata, pix_out_tuser, pix_out_tlast));
        while (head < frame_count && now > output_due(head, head_line, head_column) + MISS_SLACK) begin
          timing_errors++;
          fail($sformatf("frame %0d pixel (%0d, %0d) never left, due at cycle %0d", head, head_line, head_column,
                         output_due(head, head_line, head_column)));
          advance();
        end
      end
    end
  end

  // Timing helpers

  task automatic wait_until(input longint edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Bring both domains out of reset, each held well past its minimum
  task automatic start_up();
    realtime first_ns;
    @(posedge clk);
    first_ns = $realtime;
    repeat (7) @(posedge clk);
    if ($realtime - first_ns > 7 * clk_period_ns + 0.0005 || $realtime - first_ns < 7 * clk_period_ns - 0.0005)
      fail($sformatf("7 clk periods took %.3f ns, not %.3f ns", $realtime - first_ns, 7 * clk_period_ns));
    ring_cycles(6);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    ring_cycles(4);
    monitor_on = 1;
    u_ring.check_on = 1;
    $display("out of reset at cycle %0d", cycle);
  endtask

  // Tests

  longint deadline = 100000;

  // Load the first set, then run the frames back to back, each after exactly eight lines of blanking. The next set
  // is written once the previous frame's copy window has closed, and must be in place before its frame starts.
  task automatic run_frames(input string names [$], input string sets [$], input int lines, input int period,
                            input int spacing);
    longint start;
    longint length;
    length = longint'(lines + BLANK_LINES) * period;
    deadline = cycle + 2 * 40000 + names.size() * length + longint'(LATENCY_LINES) * period + 10000;
    void'($value$plusargs("watchdog=%d", deadline));
    $display("watchdog at cycle %0d", deadline);
    if (sets[0] != "reset") write_params(sets[0]);
    start = cycle + 300;
    for (int k = 0; k < names.size(); k++) begin
      schedule(names[k], sets[k], lines, start, period, spacing);
      wait_until(start + WINDOW_END);
      check_status($sformatf("after the copy window of frame %0d", k));
      start = line_start(k, lines + BLANK_LINES);
      if (k + 1 < names.size()) begin
        write_params(sets[k + 1]);
        if (cycle > start - 200)
          fail($sformatf("ring writes ran until cycle %0d, too close to the frame at %0d", cycle, start));
      end
    end

    // Wait for the last pixel, and a line more for anything extra
    wait_until(output_due(frame_count - 1, lines, 0) + period);
    if (head < frame_count)
      fail($sformatf("output of frame %0d stopped at pixel (%0d, %0d)", head, head_line, head_column));
    check_status("at the end");
  endtask

  initial begin
    string names [$];
    string sets [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("delay=%d", delay));
    set_period();
    $display("test %s, clk period %.3f ns, ring period %.1f ns, cases in %s", test_name, clk_period_ns,
             ring_period_ns, cases_dir);
    if (delay != 32) $display("expecting output delay D = %0d clocks", delay);

    // Count a failed assertion as an error and go on, so that the run still ends with its verdict
`ifdef VERILATOR
    $c("Verilated::threadContextp()->errorLimit(1000000);");
`endif
    start_up();
    case (test_name)
      "tall12": begin
        names = '{"t12a", "t12b", "t12c"};
        sets = '{"tall_a", "tall_b", "tall_bypass"};
        run_frames(names, sets, 12, P_FULL, 1);
      end
      "tall12_half": begin
        names = '{"t12d", "t12e"};
        sets = '{"reset", "tall_a"};
        run_frames(names, sets, 12, P_HALF, 2);
      end
      "tall40": begin
        names = '{"t40a", "t40b"};
        sets = '{"tall_b", "tall_a"};
        run_frames(names, sets, 40, P_FULL, 1);
      end
      "tall40_half": begin
        names = '{"t40c", "t40d"};
        sets = '{"tall_a", "tall_b"};
        run_frames(names, sets, 40, P_HALF, 2);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > deadline) begin
      fail($sformatf("watchdog: the run passed cycle %0d", deadline));
      finish();
    end
  end

  initial begin
    #(20_000_000.0);
    fail("watchdog: the run did not finish within 20 ms of simulated time");
    finish();
  end

  function automatic longint expected_pixels();
    longint total;
    total = 0;
    for (int index = 0; index < frame_count; index++) total += longint'(frame_lines[index]) * LINE;
    return total;
  endfunction

  function automatic void finish();
    int assertion_errors;
    assertion_errors = 0;
`ifdef VERILATOR
    assertion_errors = $c32("Verilated::threadContextp()->errorCount()");
`endif
    if (pixels_checked != expected_pixels())
      fail($sformatf("%0d pixels checked, %0d expected", pixels_checked, expected_pixels()));
    errors += u_ring.errors + assertion_errors;
    $display("FIGURE clocks %0d", cycle);
    $display("FIGURE pixels_checked %0d", pixels_checked);
    $display("FIGURE pixels_differ %0d", data_mismatches);
    $display("FIGURE timing_errors %0d", timing_errors);
    $display("FIGURE assertion_errors %0d", assertion_errors);
    if (latency_excess_min == latency_excess_max)
      $display("FIGURE latency_excess_clk %0d", latency_excess);
    else
      $display("FIGURE latency_excess_clk %0d to %0d", latency_excess_min, latency_excess_max);
    $display("test %s: %0d frames, %0d pixels checked, %0d ring writes, %0d errors at cycle %0d", test_name,
             frame_count, pixels_checked, u_ring.write_count, errors, cycle);
    $finish;
  endfunction

  // Give the verdict last, and exit with 1 on any error
  final begin
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
`ifdef VERILATOR
      $fflush();
      $c("std::exit(1);");
`endif
    end
  end

endmodule
