// Sliven-WTS testbench

`timescale 1ns/1ps

module sliven_tb;

  import sliven_pkg::*;

  localparam int LINE = 1280;
  localparam int LATENCY_LINES = 12;
  localparam int DELAY = 32;
  localparam int WINDOW_END = 2048 + 400;
  localparam int P_FULL = 1292;
  localparam int P_HALF = 2584;
  localparam int POOL_WORDS = 1 << 20;
  localparam int MAX_FRAMES = 256;
  localparam int MISS_SLACK = 64;
  localparam logic [12:0] EMPTY = 13'h1000;
  localparam int RING_RESET_CYCLES = 4;

  string test_name = "workload";
  real clk_period_ns = 7.692;
  real clk_high_ns = 3.846;
  real clk_low_ns = 3.846;
  real ring_period_ns = 40.0;
  real ring_phase = 0.37;
  int core_reset_cycles = 21;
  int handshake_cycles = 42;
  int errors = 0;
  int reported = 0;

  // Clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clk_run = 1;
  bit ring_run = 1;
  longint cycle = 0;

  // Take the clk period in whole picoseconds and split it into two phases of whole picoseconds. The simulator
  // rounds every delay to its precision, so two halves of 6.667 ns would each round up to a period of 6.668 ns,
  // and a prediction 20,000 clocks ahead would miss its edge by 20 ns.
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
      if (clk_run || clk) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #(ring_period_ns * ring_phase);
    forever begin
      #(ring_period_ns / 2.0);
      if (ring_run || ring_clk) ring_clk = ~ring_clk;
    end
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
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
    if (reported < 30) begin
      reported++;
      $display("ERROR %.1f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // Case files

  logic [12:0] pool [POOL_WORDS];
  int pool_next = 0;
  int offset_of [string];
  logic [7:0] images [16][256];
  int image_of [string];
  int image_count = 0;

  // Load a hex file and prove that it held exactly the expected number of words
  // A patched copy of the project names its own case folder with +cases.
  string cases_dir = "tests/cases";

  function automatic int load(input string path, input int words);
    int base;
    if (offset_of.exists(path)) return offset_of[path];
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
    offset_of[path] = base;
    $display("loaded %s, %0d words", path, words);
    return base;
  endfunction

  function automatic int frame_data(input string name, input int lines);
    return load({cases_dir, "/frames/", name, ".hex"}, lines * LINE);
  endfunction

  function automatic int expected_data(input string frame, input string params, input int lines);
    return load({cases_dir, "/expected/", frame, ".", params, ".hex"}, lines * LINE);
  endfunction

  // Read a parameter set into a register image
  function automatic int params(input string name);
    logic [16:0] words [131];
    string path;
    int index;
    if (image_of.exists(name)) return image_of[name];
    path = {cases_dir, "/params/", name, ".hex"};
    for (int i = 0; i < 131; i++) words[i] = 17'h10000;
    $readmemh(path, words);
    for (int i = 0; i < 131; i++) begin
      if (words[i][16] !== 1'b0) begin
        fail($sformatf("%s holds %0d values, expected 131", path, i));
        break;
      end
    end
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
    return index;
  endfunction

  // Frame schedule

  longint frame_start [MAX_FRAMES];
  longint frame_stop [MAX_FRAMES];
  int frame_period [MAX_FRAMES];
  int frame_spacing [MAX_FRAMES];
  int frame_lines [MAX_FRAMES];
  int frame_offset [MAX_FRAMES];
  string frame_name [MAX_FRAMES];
  int valid_low_line [MAX_FRAMES];
  int valid_low_column [MAX_FRAMES];
  int tlast_line [MAX_FRAMES];
  int tlast_column [MAX_FRAMES];
  int stray_line [MAX_FRAMES];
  int frame_count = 0;
  int drive_index = 0;
  bit random_pixels = 0;
  bit blank_noise = 1;

  function automatic longint line_start(input int index, input int line);
    return frame_start[index] + longint'(line) * frame_period[index];
  endfunction

  function automatic longint frame_end(input int index);
    longint last;
    last = line_start(index, frame_lines[index] - 1) + longint'(LINE - 1) * frame_spacing[index] + 1;
    return (frame_stop[index] < last) ? frame_stop[index] : last;
  endfunction

  function automatic int schedule(input string name, input int lines, input longint start, input int period,
                                  input int spacing, input int drive_lines = -1);
    int index;
    index = frame_count++;
    frame_name[index] = name;
    frame_offset[index] = frame_data(name, lines);
    frame_start[index] = start;
    frame_period[index] = period;
    frame_spacing[index] = spacing;
    frame_lines[index] = (drive_lines < 0) ? lines : drive_lines;
    frame_stop[index] = 64'h7FFF_FFFF_FFFF_FFFF;
    valid_low_line[index] = -1;
    valid_low_column[index] = -1;
    tlast_line[index] = -1;
    tlast_column[index] = -1;
    stray_line[index] = -1;
    if (start <= cycle) fail($sformatf("frame %0d (%s) scheduled at %0d, in the past", index, name, start));
    if (index > 0 && start < frame_end(index - 1)) fail($sformatf("frame %0d overlaps frame %0d", index, index - 1));
    $display("frame %0d: %s, %0d lines from cycle %0d, P %0d, spacing %0d", index, name, frame_lines[index], start,
             period, spacing);
    return index;
  endfunction

  // Drive pixels half a cycle ahead of the edge that samples them
  always @(negedge clk) begin : pixel_driver
    longint now;
    longint offset;
    int line;
    int column;
    int phase;
    now = cycle;
    pix_in_tvalid <= 1'b0;
    pix_in_tlast <= 1'b0;
    pix_in_tuser <= blank_noise && ($urandom % 64 == 0);
    pix_in_tdata <= blank_noise ? 16'($urandom) : 16'h0000;
    if (random_pixels) begin
      pix_in_tvalid <= ($urandom % 4 != 0);
      pix_in_tuser <= ($urandom % 600 == 0);
      pix_in_tlast <= ($urandom % 300 == 0);
    end else begin
      while (drive_index < frame_count && now >= frame_end(drive_index)) drive_index++;
      if (drive_index < frame_count && now >= frame_start[drive_index]) begin
        offset = now - frame_start[drive_index];
        line = int'(offset / frame_period[drive_index]);
        phase = int'(offset % frame_period[drive_index]);
        column = phase / frame_spacing[drive_index];
        if (phase % frame_spacing[drive_index] == 0 && column < LINE && line < frame_lines[drive_index]) begin
          pix_in_tvalid <= !(line == valid_low_line[drive_index] && column == valid_low_column[drive_index]);
          pix_in_tuser <= (line == 0 && column == 0);
          pix_in_tdata <= {blank_noise ? 4'($urandom) : 4'h0,
                           pool[frame_offset[drive_index] + line * LINE + column][11:0]};
          if (line == tlast_line[drive_index])
            pix_in_tlast <= (column == tlast_column[drive_index]);
          else
            pix_in_tlast <= (column == LINE - 1);
        end else if (line == stray_line[drive_index] && phase == LINE + 4) begin
          pix_in_tvalid <= 1'b1;
          pix_in_tuser <= 1'b0;
        end else begin
          pix_in_tuser <= 1'b0;
        end
      end
    end
  end

  // Output expectations

  int expect_frame [MAX_FRAMES];
  int expect_lines [MAX_FRAMES];
  int candidate_count [MAX_FRAMES];
  int candidate_offset [MAX_FRAMES][3];
  string candidate_name [MAX_FRAMES][3];
  longint expect_cut [MAX_FRAMES];
  bit expect_edges [MAX_FRAMES];
  string matched [MAX_FRAMES];
  int checked_pixels [MAX_FRAMES];
  int mismatches [MAX_FRAMES];
  int edge_pixels [MAX_FRAMES];
  int expect_count = 0;
  bit monitor_on = 0;

  // Expect a frame's output to equal exactly one of up to three model outputs
  function automatic int expect_output(input int index, input string first, input string second = "",
                                       input string third = "", input int lines = -1);
    int slot;
    string names [3];
    slot = expect_count++;
    names = '{first, second, third};
    expect_frame[slot] = index;
    expect_lines[slot] = (lines < 0) ? frame_lines[index] : lines;
    expect_cut[slot] = 64'h7FFF_FFFF_FFFF_FFFF;
    expect_edges[slot] = 0;
    matched[slot] = "";
    checked_pixels[slot] = 0;
    mismatches[slot] = 0;
    edge_pixels[slot] = 0;
    candidate_count[slot] = 0;
    for (int k = 0; k < 3; k++) begin
      if (names[k] == "") continue;
      candidate_name[slot][candidate_count[slot]] = names[k];
      if (names[k] == "input")
        candidate_offset[slot][candidate_count[slot]] = frame_offset[index];
      else
        candidate_offset[slot][candidate_count[slot]] = expected_data(frame_name[index], names[k], expect_lines[slot]);
      candidate_count[slot]++;
    end
    $display("expect frame %0d output: %s %s %s", index, first, second, third);
    return slot;
  endfunction

  function automatic longint output_edge(input int slot, input int line, input int column);
    int index;
    index = expect_frame[slot];
    return line_start(index, line + LATENCY_LINES) + DELAY + longint'(column) * frame_spacing[index];
  endfunction

  int head = 0;
  int head_line = 0;
  int head_column = 0;
  bit [2:0] alive = '1;
  int latency_excess = -1;
  int rate_min = 1 << 30;
  longint line_first = 0;
  longint last_expected = 0;

  function automatic void finish_slot();
    int survivors;
    string names;
    survivors = 0;
    names = "";
    for (int k = 0; k < candidate_count[head]; k++) begin
      if (alive[k]) begin
        survivors++;
        names = {names, " ", candidate_name[head][k]};
        if (matched[head] == "") matched[head] = candidate_name[head][k];
      end
    end
    if (checked_pixels[head] > 0 && (survivors == 0 || mismatches[head] > 0)) matched[head] = "none";
    $display("frame %0d output: %0d pixels checked, %0d mismatches, matches%s", expect_frame[head],
             checked_pixels[head], mismatches[head], (matched[head] != "" && matched[head] != "none") ? names : " none");
    if (expect_edges[head])
      $display("frame %0d edge region: %0d of 32 pixels in the last 8 columns of the last 4 lines match",
               expect_frame[head], edge_pixels[head]);
    head++;
    head_line = 0;
    head_column = 0;
    alive = '1;
  endfunction

  // Skip finished and cut frames
  function automatic void retire();
    while (head < expect_count) begin
      if (head_line >= expect_lines[head] || output_edge(head, head_line, head_column) >= expect_cut[head])
        finish_slot();
      else
        break;
    end
  endfunction

  function automatic void advance();
    head_column++;
    if (head_column == LINE) begin
      head_column = 0;
      head_line++;
    end
    retire();
  endfunction

  // Compare one output pixel with every candidate that still matches
  function automatic void compare(input longint now, input logic [15:0] data, input logic user, input logic last);
    int index;
    int word;
    longint due;
    longint arrival;
    int excess;
    bit [2:0] earlier;
    index = expect_frame[head];
    due = output_edge(head, head_line, head_column);
    arrival = line_start(index, head_line) + longint'(head_column) * frame_spacing[index];
    excess = int'(now - arrival - longint'(LATENCY_LINES) * frame_period[index]);
    if (latency_excess < 0) latency_excess = excess;
    if (excess != latency_excess)
      fail($sformatf("frame %0d pixel (%0d, %0d) latency is 12 P + %0d, earlier pixels had 12 P + %0d", index,
                     head_line, head_column, excess, latency_excess));
    if (now != due)
      fail($sformatf("frame %0d pixel (%0d, %0d) left at cycle %0d, due at %0d", index, head_line, head_column,
                     now, due));
    if (data[15:12] !== 4'h0) fail($sformatf("pix_out_tdata[15:12] is %h", data[15:12]));
    if (user !== (head_line == 0 && head_column == 0))
      fail($sformatf("frame %0d pixel (%0d, %0d) has pix_out_tuser %b", index, head_line, head_column, user));
    if (last !== (head_column == LINE - 1))
      fail($sformatf("frame %0d pixel (%0d, %0d) has pix_out_tlast %b", index, head_line, head_column, last));
    earlier = alive;
    for (int k = 0; k < candidate_count[head]; k++) begin
      word = candidate_offset[head][k] + head_line * LINE + head_column;
      if (alive[k] && data[11:0] !== pool[word][11:0]) alive[k] = 0;
    end
    if ((alive & ((3'b1 << candidate_count[head]) - 1)) == 0) begin
      word = candidate_offset[head][0] + head_line * LINE + head_column;
      for (int k = candidate_count[head] - 1; k >= 0; k--)
        if (earlier[k]) word = candidate_offset[head][k] + head_line * LINE + head_column;
      fail($sformatf("frame %0d pixel (%0d, %0d): expected %03h, got %03h", index, head_line, head_column,
                     pool[word][11:0], data[11:0]));
      mismatches[head]++;
      alive = earlier;
    end else if (expect_edges[head] && head_line >= expect_lines[head] - 4 && head_column >= LINE - 8) begin
      edge_pixels[head]++;
    end
    checked_pixels[head]++;

    // Measure the rate along each line
    if (head_column == 0) line_first = now;
    if (head_column == LINE - 1 && int'(1000 * LINE / (now - line_first + 1)) < rate_min)
      rate_min = int'(1000 * LINE / (now - line_first + 1));
  endfunction

  // Check the output port at every edge
  always @(posedge clk) begin : monitor
    longint now;
    logic [15:0] data;
    logic valid;
    logic user;
    logic last;
    now = cycle;
    data = pix_out_tdata;
    valid = pix_out_tvalid;
    user = pix_out_tuser;
    last = pix_out_tlast;
    if (monitor_on) begin
      retire();
      if (valid === 1'b1) begin
        if (head < expect_count && now >= output_edge(head, head_line, head_column) - MISS_SLACK) begin
          compare(now, data, user, last);
          advance();
        end else begin
          fail($sformatf("unexpected output pixel %03h (tuser %b, tlast %b)", data[11:0], user, last));
        end
      end else begin
        if (valid !== 1'b0 || data !== 16'h0000 || user !== 1'b0 || last !== 1'b0)
          fail($sformatf("outputs valid %b, data %h, tuser %b, tlast %b while not valid", valid, data, user, last));
        while (head < expect_count && now > output_edge(head, head_line, head_column) + MISS_SLACK) begin
          fail($sformatf("frame %0d pixel (%0d, %0d) never left, due at cycle %0d", expect_frame[head], head_line,
                         head_column, output_edge(head, head_line, head_column)));
          advance();
        end
      end
    end
  end

  // Wait until every expected pixel is due, and a little more for an extra line
  task automatic drain();
    longint last;
    last = cycle;
    for (int slot = 0; slot < expect_count; slot++) begin
      if (output_edge(slot, expect_lines[slot], 0) > last) last = output_edge(slot, expect_lines[slot], 0);
    end
    wait_until(last + 200);
    if (head < expect_count)
      fail($sformatf("output of frame %0d stopped at pixel (%0d, %0d)", expect_frame[head], head_line, head_column));
  endtask

  // Timing helpers

  // Count the clk edges that cover a time in ns
  function automatic int clk_edges(input real ns);
    return int'($ceil(ns / clk_period_ns - 0.001));
  endfunction

  task automatic wait_until(input longint edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic void cut_output(input longint edge_number);
    for (int slot = 0; slot < expect_count; slot++)
      if (expect_cut[slot] > edge_number) expect_cut[slot] = edge_number;
  endfunction

  function automatic void stop_input(input longint edge_number);
    for (int index = 0; index < frame_count; index++)
      if (frame_stop[index] > edge_number) frame_stop[index] = edge_number;
  endfunction

  // Hold rst_n low for exactly the given clk periods from a random phase, and return the first edge after the
  // synchronized release. With keep_input the frame on the input goes on, pixels with valid included, up to that edge.
  task automatic core_reset(input int cycles, output longint first_edge, input bit keep_input = 0);
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.3 * ($urandom % 100) / 100.0));
    rst_n = 1'b0;
    random_pixels = 0;
    monitor_on = 1;
    cut_output(cycle);
    if (!keep_input) stop_input(cycle);
    $display("rst_n asserted before cycle %0d for %0d clk periods", cycle, cycles);
    #(clk_period_ns * cycles);
    rst_n = 1'b1;
    first_edge = cycle + 2;
    if (keep_input) stop_input(first_edge);
    $display("rst_n released, first edge out of reset %0d", first_edge);
  endtask

  // Hold ring_rst_n low for exactly the given ring_clk periods, and return at the negative edge before the first edge
  // out of reset
  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(ring_period_ns * (0.1 + 0.3 * ($urandom % 100) / 100.0));
    ring_rst_n = 1'b0;
    u_ring.abort = 1;
    $display("ring_rst_n asserted at %.1f ns", $realtime);
    #(ring_period_ns * cycles);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    wait (u_ring.busy == 0);
    u_ring.abort = 0;
    $display("ring_rst_n released, ring cycle %0d is the first out of reset", u_ring.ring_cycle + 1);
  endtask

  // Write every register in which the staging model differs from the set, but the one to hold back
  task automatic write_params(input string name, input int held = -1);
    int index;
    int count;
    index = params(name);
    count = 0;
    for (int address = 0; address < 256; address++) begin
      if (address == held) continue;
      if (u_ring.writable(8'(address)) && u_ring.staging[address] !== images[index][address]) begin
        u_ring.write(8'(address), images[index][address]);
        count++;
      end
    end
    $display("wrote %0d registers for parameter set %s at cycle %0d", count, name, cycle);
  endtask

  task automatic read_all();
    logic [7:0] data;
    for (int address = 0; address < 256; address++) begin
      if (u_ring.writable(8'(address))) u_ring.read(8'(address), data);
    end
  endtask

  task automatic check_status(input logic [7:0] value, input logic [7:0] mask, input string what);
    logic [7:0] data;
    u_ring.read_status(value, mask, data);
    $display("status %02h (%s)", data, what);
  endtask

  // Keep the ring side out of a copy while the test writes, and fail if a write ran late
  task automatic before_frame(input longint start);
    if (cycle > start - 200)
      fail($sformatf("ring writes ran until cycle %0d, too close to the frame at %0d", cycle, start));
  endtask

  // Stop clk a few edges after a start of frame, while the ring side holds its freeze
  task automatic stop_core_clock(input longint start, input int edges, input int ring_edges);
    wait_until(start + 4);
    clk_run = 0;
    @(negedge clk);
    $display("clk stopped after cycle %0d", cycle - 1);
    ring_cycles(edges);
    u_ring.freeze = 1;
    ring_cycles(ring_edges);
  endtask

  task automatic start_core_clock();
    clk_run = 1;
    $display("clk restarted");
    repeat (200) @(posedge clk);
    ring_cycles(8);
    u_ring.thaw();
  endtask

  // Edge times for placing ring bursts against a start of frame

  real clk_edge_ns = 0.0;
  longint clk_edge_index = 0;
  real ring_edge_ns = 0.0;

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
    clk_edge_index = cycle;
  end

  always @(posedge ring_clk) begin
    ring_edge_ns = $realtime;
  end

  function automatic real tuser_ns(input longint start);
    return clk_edge_ns + real'(start - clk_edge_index) * clk_period_ns;
  endfunction

  // Time of ring edge number edge after the TUSER of start, edge 1 being the first after it
  function automatic real ring_edge_after(input longint start, input int edge_number);
    real first;
    first = ring_edge_ns + ring_period_ns * $ceil((tuser_ns(start) - ring_edge_ns) / ring_period_ns);
    return first + ring_period_ns * (edge_number - 1);
  endfunction

  // Time at which copy_request rises, two clk edges after the TUSER edge (the port register and frame_start)
  function automatic real request_ns(input longint start);
    return tuser_ns(start) + 2.0 * clk_period_ns;
  endfunction

  // Find the first start from earliest on whose copy request rises within half a clk period of the middle of a ring
  // period. The request is then sampled half a ring period clear of either ring edge at every clk period, so that
  // every frame freezes the staging at the same ring edge.
  function automatic longint phased_start(input longint earliest);
    real phase;
    for (longint start = earliest; start < earliest + 16; start++) begin
      phase = request_ns(start) - ring_edge_ns;
      phase = phase - ring_period_ns * $floor(phase / ring_period_ns);
      if (phase >= (ring_period_ns - clk_period_ns) / 2.0 && phase < (ring_period_ns + clk_period_ns) / 2.0)
        return start;
    end
    fail($sformatf("no start from cycle %0d has its copy request at the wanted ring phase", earliest));
    return earliest;
  endfunction

  // Number the ring edge after the TUSER of start at which a write close first finds the freeze. The ring side
  // samples the request at the first ring edge after it rises, passes it through the second synchronizer stage and
  // sets the freeze register at the edges after that, and the next edge sees the freeze.
  function automatic int freeze_edge(input longint start);
    int sampled;
    sampled = 1 + int'($ceil((request_ns(start) - ring_edge_after(start, 1)) / ring_period_ns));
    return sampled + 3;
  endfunction

  // Send writes one idle byte apart, the first closing at ring edge first_close after the TUSER of start
  task automatic late_burst(input longint start, input int first_close, input int count,
                            input logic [7:0] addresses [3], input logic [7:0] values [3]);
    real begin_ns;
    real due_ns;
    begin_ns = ring_edge_after(start, first_close - 5) + 1.0;
    if (begin_ns < $realtime) fail($sformatf("burst due at %.1f ns placed too late", begin_ns));
    else #(begin_ns - $realtime);
    u_ring.commit_times.delete();
    for (int i = 0; i < count; i++) u_ring.write(addresses[i], values[i]);
    ring_cycles(2);

    // Check that every write closed at the edge it was placed at
    for (int i = 0; i < count; i++) begin
      due_ns = ring_edge_after(start, first_close + 5 * i);
      if (i >= u_ring.commit_times.size() || u_ring.commit_times[i] > due_ns + 1.0
          || u_ring.commit_times[i] < due_ns - 1.0)
        fail($sformatf("write %0d of the burst did not close at %.1f ns", i, due_ns));
    end
  endtask

  // Two writes as in a burst, then a write frame of five bytes, which must be ignored
  task automatic long_burst(input longint start, input int first_close);
    logic [7:0] bytes [8];
    real begin_ns;
    begin_ns = ring_edge_after(start, first_close - 5) + 1.0;
    if (begin_ns < $realtime) fail($sformatf("burst due at %.1f ns placed too late", begin_ns));
    else #(begin_ns - $realtime);
    u_ring.write(8'h80, 8'h30);
    u_ring.write(8'h81, 8'h3C);
    bytes = '{8'h5A, 8'h01, 8'h82, 8'h14, 8'h55, 8'h00, 8'h00, 8'h00};
    u_ring.send(bytes, 5, 1);
    ring_cycles(2);
  endtask

  function automatic string signed_text(input int value);
    return (value > 0) ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // Name the parameter set whose registers equal a staging image, or none
  function automatic string case_of(input logic [7:0] staging [256], input string names [4]);
    int index;
    bit same;
    foreach (names[k]) begin
      index = params(names[k]);
      same = 1;
      for (int address = 0; address < 256; address++)
        if (u_ring.writable(8'(address)) && staging[address] !== images[index][address]) same = 0;
      if (same) return names[k];
    end
    return "";
  endfunction

  // Check that a frame got the frozen values, or the old ones with copy_missed set
  function automatic void check_copy(input int slot, input string frozen, input string reset_name, input bit missed);
    string previous;
    previous = (slot > 0) ? matched[slot - 1] : "";
    if (missed && matched[slot] != previous)
      fail($sformatf("frame %0d missed its copy but used %s, not the previous frame's %s", expect_frame[slot],
                     matched[slot], previous));
    if (!missed && matched[slot] != frozen && matched[slot] != reset_name)
      fail($sformatf("frame %0d landed its copy but used %s, not %s", expect_frame[slot], matched[slot], frozen));
    $display("frame %0d used %s, copy_missed %0d", expect_frame[slot], matched[slot], missed);
  endfunction

  // Bring both domains out of reset

  task automatic start_up();
    realtime first_ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    first_ns = $realtime;
    repeat (7) @(posedge clk);

    // Check that clk runs at exactly the period that the bench predicts from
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

  task automatic test_workload();
    longint start;
    int index;
    blank_noise = 0;
    write_params("soft");
    start = cycle + 300;
    for (int k = 0; k < 3; k++) begin
      index = schedule($sformatf("w%0d", k), 8, start, P_FULL, 1);
      void'(expect_output(index, "soft"));
      start = line_start(index, 8 + 8);
    end
    $display("FIGURE load_start_ns %0d", longint'(line_start(0, LATENCY_LINES) * clk_period_ns));
    $display("FIGURE load_end_ns %0d", longint'(frame_end(2) * clk_period_ns));
    drain();
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE pixels_per_kclk %0d", rate_min);
    $display("FIGURE latency_excess_clk %0d", latency_excess);
    if (latency_excess != DELAY) fail($sformatf("latency is 12 P + %0d, not 12 P + %0d", latency_excess, DELAY));
  endtask

  task automatic test_idle();
    logic [7:0] data;
    longint start;
    blank_noise = 0;
    u_ring.write(8'h00, 8'h34);
    u_ring.write(8'h41, 8'h22);
    u_ring.write(8'h81, 8'h28);
    u_ring.read(8'h41, data);
    start = cycle;
    $display("FIGURE load_start_ns %0d", longint'(start * clk_period_ns));
    wait_until(start + 10000);
    $display("FIGURE load_end_ns %0d", longint'(cycle * clk_period_ns));
    check_status(8'h00, 8'h07, "idle");
  endtask

  task automatic test_half_rate();
    int index;
    blank_noise = 0;
    write_params("strong");
    index = schedule("f8a", 8, cycle + 300, P_HALF, 2);
    void'(expect_output(index, "strong"));
    $display("FIGURE load_start_ns %0d", longint'(line_start(index, LATENCY_LINES) * clk_period_ns));
    $display("FIGURE load_end_ns %0d", longint'(line_start(index, LATENCY_LINES + 8) * clk_period_ns));
    drain();
    $display("FIGURE half_rate_pixels_per_kclk %0d", rate_min);
  endtask

  task automatic test_edges();
    int index;
    int slot;
    write_params("sharp");
    index = schedule("f8c", 8, cycle + 300, P_FULL, 1);
    slot = expect_output(index, "sharp");
    expect_edges[slot] = 1;
    index = schedule("f8d", 8, line_start(index, 8 + 8), P_FULL, 1);
    slot = expect_output(index, "sharp");
    expect_edges[slot] = 1;
    drain();
    for (slot = 0; slot < expect_count; slot++)
      if (edge_pixels[slot] != 32)
        fail($sformatf("frame %0d: %0d of the 32 edge pixels match", expect_frame[slot], edge_pixels[slot]));
  endtask

  task automatic test_tables();
    logic [7:0] data;
    int first;
    int second;
    int third;
    write_params("strong");
    first = schedule("f8a", 8, cycle + 300, P_FULL, 1);
    void'(expect_output(first, "strong"));

    // Change every table, writing one register twice before the freeze
    wait_until(frame_start[first] + WINDOW_END);
    u_ring.write(8'h80, 8'h77);
    write_params("soft");
    second = schedule("f8d", 8, line_start(first, 16), P_FULL, 1);
    before_frame(frame_start[second]);
    void'(expect_output(second, "soft"));

    // Set bypass while clk is stopped in the copy, so that it waits for the next frame
    stop_core_clock(frame_start[second], 6, 4);
    u_ring.write(8'h04, 8'h01);
    u_ring.read(8'h04, data);
    start_core_clock();
    u_ring.read(8'h04, data);
    third = schedule("f8b", 8, line_start(second, 16), P_FULL, 1);
    void'(expect_output(third, "input"));
    drain();
  endtask

  task automatic test_blanking();
    int first;
    int second;
    write_params("soft");
    first = schedule("f8e", 8, cycle + 300, 1400, 1);
    void'(expect_output(first, "soft"));
    second = schedule("f8f", 8, line_start(first, 16) + 700, P_FULL, 1);
    void'(expect_output(second, "soft"));
    drain();
  endtask

  task automatic test_registers();
    logic [7:0] data;
    logic [7:0] bytes [8];
    logic [7:0] unmapped [7];
    int first;
    int second;

    // Read every register at its reset value
    unmapped = '{8'h06, 8'h07, 8'h20, 8'h3F, 8'hC0, 8'hFE, 8'hFF};
    read_all();
    check_status(8'h00, 8'hFF, "after reset");
    foreach (unmapped[i]) u_ring.read(unmapped[i], data);
    $display("read every register at its reset value");

    // Lose a third write while clk is stopped in a copy, and set input_error with faults that keep the data
    write_params("soft");
    first = schedule("f8a", 8, cycle + 300, P_FULL, 1);
    valid_low_line[first] = 3;
    valid_low_column[first] = 100;
    tlast_line[first] = 5;
    tlast_column[first] = 640;
    void'(expect_output(first, "soft"));
    stop_core_clock(frame_start[first], 6, 4);
    u_ring.write(8'h81, 8'h44);
    u_ring.read(8'h81, data);
    u_ring.write(8'h82, 8'h55);
    u_ring.write(8'h83, 8'h66);
    start_core_clock();
    u_ring.read(8'h81, data);
    u_ring.read(8'h82, data);
    u_ring.read(8'h83, data);

    // Go through the registers while the frame is processed, once its parameters are copied. Write every register,
    // the unmapped ones too, and read them back. FF to status clears write_lost.
    wait_until(frame_start[first] + WINDOW_END);
    for (int address = 0; address < 256; address++) begin
      if (u_ring.writable(8'(address))) u_ring.write(8'(address), 8'(address * 7 + 3));
    end
    u_ring.write(8'h04, 8'hFF);
    u_ring.write(8'h05, 8'hFF);
    foreach (unmapped[i]) u_ring.write(unmapped[i], 8'h5C);
    read_all();
    wait_until(line_start(first, 7));
    check_status(8'h02, 8'hFF, "after writes, a cleared lost write and input faults");
    foreach (unmapped[i]) u_ring.read(unmapped[i], data);
    $display("wrote and read back every register");

    // Write them again from the top down, so that a write that also lands in another register shows either way
    for (int address = 255; address >= 0; address--) begin
      if (u_ring.writable(8'(address))) u_ring.write(8'(address), ~8'(address * 7 + 3));
    end
    read_all();
    $display("wrote every register again in descending order and read it back");

    // Pass on frames for other nodes, unknown commands and wrong lengths
    bytes = '{8'h5B, 8'h01, 8'h40, 8'h99, 8'h00, 8'h00, 8'h00, 8'h00};
    u_ring.send(bytes, 4, 1);
    bytes = '{8'hA5, 8'h02, 8'h41, 8'h99, 8'h00, 8'h00, 8'h00, 8'h00};
    u_ring.send(bytes, 4, 1);
    bytes = '{8'h00, 8'h01, 8'h42, 8'h99, 8'h00, 8'h00, 8'h00, 8'h00};
    u_ring.send(bytes, 4, 2);
    foreach (unmapped[i]) begin
      bytes = '{8'h5A, unmapped[i], 8'h40, 8'h99, 8'h00, 8'h00, 8'h00, 8'h00};
      u_ring.send(bytes, 4, 1);
    end
    for (int length = 1; length <= 6; length++) begin
      if (length == 4) continue;
      bytes = '{8'h5A, 8'h01, 8'h43, 8'h99, 8'h5A, 8'h01, 8'h44, 8'h98};
      u_ring.send(bytes, length, 1);
    end
    bytes = '{8'h5A, 8'h02, 8'h45, 8'h11, 8'h22, 8'h00, 8'h00, 8'h00};
    u_ring.send(bytes, 5, 1);
    read_all();
    $display("checked other nodes, unknown commands and wrong lengths");

    // Check the one-register delay of every byte with data in the gaps
    u_ring.idle_noise = 1;
    u_ring.traffic(150);
    u_ring.idle_noise = 0;
    u_ring.send(bytes, 0, 2);
    $display("checked forwarding of random traffic");

    // Clear input_error with the next copy, and keep the status clear through a ring reset
    second = schedule("f8b", 8, (cycle + 300 > line_start(first, 16)) ? cycle + 300 : line_start(first, 16), P_FULL, 1);
    wait_until(frame_start[second] + WINDOW_END);
    check_status(8'h00, 8'h07, "after the next copy");
    ring_reset(RING_RESET_CYCLES);
    ring_cycles(2);
    check_status(8'h00, 8'h07, "after ring reset");
    read_all();
    drain();
  endtask

  task automatic test_resets();
    longint first_edge;
    longint cut_edge;
    int first;
    int second;
    int third;
    int index;
    logic [7:0] held;
    logic [7:0] data;

    // Start both domains from random traffic
    random_pixels = 1;
    monitor_on = 0;
    fork
      u_ring.traffic(100000);
    join_none
    repeat (2000 + $urandom % 4000) @(posedge clk);

    // Reset both at once, with a frame and a ring write in the first cycle after each release
    fork
      begin
        core_reset(core_reset_cycles, first_edge);
        first = schedule("f8a", 8, first_edge, P_FULL, 1);
      end
      begin
        ring_reset(RING_RESET_CYCLES);
        u_ring.write(8'h80, 8'h30);
      end
    join
    void'(expect_output(first, "reset", "reset_boost"));
    wait_until(frame_start[first] + WINDOW_END);
    u_ring.read(8'h80, data);

    // Reset the ring alone in mid-traffic while the core processes the frame
    u_ring.traffic(5);
    u_ring.write(8'h43, 8'h99);
    fork
      u_ring.traffic(100000);
      begin
        ring_cycles(10 + $urandom % 30);
        ring_reset(RING_RESET_CYCLES);
      end
    join
    u_ring.write(8'h45, 8'h77);
    read_all();
    $display("ring reset alone: staging registers back at their reset values");

    // Reset the core alone while band 2 is in flight and output line 2 leaves. Stop ring_clk as rst_n rises, after
    // the reset has run its length with ring_clk running, so that the next frame misses its copy and keeps the reset
    // values.
    write_params("soft");
    cut_edge = line_start(first, 14) + 640;
    if (cycle >= cut_edge)
      fail($sformatf("ring writes ran until cycle %0d, past the reset due at %0d", cycle, cut_edge));
    wait_until(cut_edge);
    if (pix_out_tvalid !== 1'b1) fail("no output pixel leaving when the core reset is due");
    fork
      core_reset(core_reset_cycles, first_edge);
      begin
        @(negedge rst_n);
        #1;
        if ({pix_out_tvalid, pix_out_tuser, pix_out_tlast, pix_out_tdata} !== 19'h0)
          fail($sformatf("outputs valid %b, data %h, tuser %b, tlast %b one ns after rst_n", pix_out_tvalid,
                         pix_out_tdata, pix_out_tuser, pix_out_tlast));
      end
      begin
        @(posedge rst_n);
        ring_run = 0;
      end
    join
    second = schedule("f8e", 8, first_edge, P_FULL, 1);
    void'(expect_output(second, "reset"));
    wait_until(frame_start[second] + WINDOW_END);
    ring_run = 1;
    ring_cycles(4);
    check_status(8'h01, 8'h01, "after ring_clk stopped across a start of frame");
    read_all();
    u_ring.write(8'h46, 8'h66);
    u_ring.read(8'h46, data);

    // Sweep the core reset over each clock of a copy handshake, from the TUSER edge to the edge at which the core
    // sees the acknowledge low again, in mid-traffic on both ports and once the last line has left. Each frame after
    // the first starts at the first edge out of the previous reset.
    third = schedule("f8b", 8, line_start(second, 20) + DELAY, P_FULL, 1);
    before_frame(frame_start[third]);
    index = third;
    fork
      u_ring.traffic(100000);
      begin
        for (int offset = 0; offset < handshake_cycles; offset++) begin
          wait_until(frame_start[index] + offset - 1);
          core_reset(core_reset_cycles, first_edge);
          if (offset < handshake_cycles - 1) index = schedule("f8b", 8, first_edge, P_FULL, 1);
        end
        u_ring.abort = 1;
      end
    join
    u_ring.abort = 0;
    $display("core reset swept over %0d clocks of the copy handshake", handshake_cycles);

    // Keep sending the last cut frame, whose pixels the core must ignore without a start of frame
    frame_stop[index] = line_start(index, 3);
    wait_until(line_start(index, 3) + 400);

    // Write once more, which lands only if the ring side released its freeze
    u_ring.write(8'h47, 8'h55);
    u_ring.read(8'h47, data);

    // Lose a third write while clk is stopped in the next copy, so that write_lost is set before the next core reset
    index = schedule("f8e", 8, cycle + 300, P_FULL, 1);
    stop_core_clock(frame_start[index], 6, 4);
    u_ring.write(8'h81, 8'h44);
    u_ring.write(8'h82, 8'h55);
    u_ring.write(8'h83, 8'h66);
    start_core_clock();
    wait_until(frame_start[index] + WINDOW_END);
    check_status(8'h04, 8'h07, "after a lost write");

    // Stage the next set but its noise_a low byte, which the write in flight at the reset completes
    held = 8'h00;
    write_params("odd", held);

    // Reset the core alone in band 0 while lines 4 to 7 arrive, after byte 3 of the write was sampled and before the
    // frame closes. The write then lands within two ring clocks, while the core is still in reset.
    wait_until(line_start(index, 4) + 300 + $urandom % 3500);
    fork
      u_ring.write(held, images[params("odd")][held]);
      begin
        @(posedge ring_in_frame);
        repeat (3) @(negedge ring_clk);
        #(ring_period_ns * (0.5 + 0.5 * ($urandom % 100) / 100.0));
        core_reset(core_reset_cycles, first_edge, 1);

        // Start a frame in the first cycle out of reset, which must copy the whole staged set
        third = schedule("f8a", 8, first_edge, P_FULL, 1);
      end
    join
    $display("core reset in band 0 at line %0d of the input, with byte 3 of a write on the ring",
             int'((first_edge - frame_start[index]) / P_FULL));
    void'(expect_output(third, "odd"));
    wait_until(frame_start[third] + WINDOW_END);
    check_status(8'h04, 8'h07, "after the core reset and the next copy");
    read_all();
    $display("staging registers kept across the core reset");
    drain();
  endtask

  task automatic test_copy_reset();
    int index;
    int slot [4];
    bit missed [4];
    string frozen [4];
    logic [7:0] data;
    longint start;
    int offsets [2];

    // Hold a ring reset across a start of frame, so that the frame keeps the values it started with
    write_params("odd");
    start = cycle + 300;
    index = schedule("f8a", 8, start, P_FULL, 1);
    slot[0] = expect_output(index, "reset");
    wait_until(start - 150);
    ring_reset(int'((2048 + 350) * clk_period_ns / ring_period_ns));
    ring_cycles(8);
    check_status(8'h01, 8'h01, "after a ring reset across a start of frame");

    // Start a minimum ring reset a ring clock before the TUSER, before the request is seen, and three ring clocks
    // after it, inside the freeze
    offsets[0] = -clk_edges(ring_period_ns);
    offsets[1] = clk_edges(3 * ring_period_ns);
    for (int step = 0; step < 2; step++) begin
      frozen[step + 1] = (step % 2 == 0) ? "even" : "odd";
      write_params(frozen[step + 1]);
      start = line_start(index, 16);
      index = schedule((step % 2 == 0) ? "f8b" : "f8a", 8, start, P_FULL, 1);
      before_frame(start);
      slot[step + 1] = expect_output(index, "even", "odd", "reset");
      wait_until(start + offsets[step]);
      $display("ring reset %0d cycles from the start of frame", offsets[step]);
      ring_reset(RING_RESET_CYCLES);
      wait_until(start + WINDOW_END);
      u_ring.read_status(8'h00, 8'h00, data);
      missed[step + 1] = data[0];
    end
    drain();
    for (int step = 1; step < 3; step++) check_copy(slot[step], frozen[step], "reset", missed[step]);
  endtask

  task automatic test_ring_stop();
    int first;
    int second;
    int third;
    int fourth;
    int slot;
    longint start;
    logic [7:0] data;
    bit missed;

    // Stop ring_clk across a start of frame, so that the frame keeps the values it started with
    write_params("odd");
    start = cycle + 300;
    first = schedule("f8a", 8, start, P_FULL, 1);
    void'(expect_output(first, "reset"));
    wait_until(start - 100);
    ring_run = 0;
    $display("ring_clk stopped at cycle %0d", cycle);
    wait_until(start + WINDOW_END);
    ring_run = 1;
    ring_cycles(4);
    check_status(8'h01, 8'h01, "after ring_clk stopped across a start of frame");
    read_all();

    // The next copy lands every write so far and clears copy_missed. Set write_lost and input_error after it: a third
    // write lost while clk is stopped in the copy, and a pixel without valid.
    start = line_start(first, 16);
    second = schedule("f8b", 8, start, P_FULL, 1);
    valid_low_line[second] = 2;
    valid_low_column[second] = 700;
    void'(expect_output(second, "odd"));
    stop_core_clock(start, 6, 4);
    u_ring.write(8'h81, 8'h44);
    u_ring.write(8'h82, 8'h55);
    u_ring.write(8'h83, 8'h66);
    start_core_clock();
    wait_until(start + WINDOW_END);
    check_status(8'h00, 8'h01, "after the next copy");
    wait_until(line_start(second, 3));
    check_status(8'h06, 8'h07, "after a lost write and a pixel without valid");

    // Stage a set that the ring reset must clear before the next copy
    write_params("soft");
    start = line_start(second, 16);
    third = schedule("f8a", 8, start, P_FULL, 1);
    before_frame(start);
    slot = expect_output(third, "reset", "reset_boost", "odd");

    // Assert the ring reset up to four and a half ring clocks before the start of frame, with traffic for other
    // nodes on the ring, and release it after the start of frame while pixels arrive
    fork
      u_ring.traffic(100000);
      begin
        wait_until(start - clk_edges(1.5 * ring_period_ns) - $urandom % clk_edges(3 * ring_period_ns));
        ring_reset(RING_RESET_CYCLES);
      end
    join
    $display("ring reset released %0d cycles after the start of frame", cycle - start);

    // Write in the first ring cycle out of reset
    u_ring.write(8'h80, 8'h30);

    // The frame gets the cleared staging, with or without the write, or the old values with copy_missed
    wait_until(start + WINDOW_END);
    ring_cycles(4);
    u_ring.read_status(8'h00, 8'h04, data);
    missed = data[0];
    if (data[1] !== missed)
      fail($sformatf("input_error %b with copy_missed %b after the ring reset", data[1], data[0]));
    $display("status %02h after a ring reset across the start of frame", data);
    read_all();

    // Check that the next copy takes the write and clears the status
    fourth = schedule("f8a", 8, line_start(third, 16), P_FULL, 1);
    void'(expect_output(fourth, "reset_boost"));
    wait_until(frame_start[fourth] + WINDOW_END);
    check_status(8'h00, 8'h07, "after the next copy");
    drain();
    check_copy(slot, "reset_boost", "reset", missed);
  endtask

  task automatic test_ring_reset_bytes();
    logic [7:0] bytes [8];
    logic [7:0] data;
    longint release_cycle;

    // Release the ring reset at each byte of a write, and of longer frames whose tail is a write
    for (int length = 4; length <= 8; length++) begin
      for (int late = -1; late < length; late++) begin
        if (length > 4 && late != length - 4) continue;
        if (length > 4 && late < 0) continue;
        for (int i = 0; i < 8; i++) bytes[i] = 8'hE0 + 8'(i);
        bytes[length - 4] = 8'h5A;
        bytes[length - 3] = 8'h01;
        bytes[length - 2] = 8'h40 + 8'(length * 8 + late);
        bytes[length - 1] = 8'h80 + 8'(late);
        fork
          ring_reset(RING_RESET_CYCLES);
          begin
            @(posedge ring_clk);
            release_cycle = u_ring.ring_cycle + 6;
            while (u_ring.ring_cycle < release_cycle - late) @(posedge ring_clk);
            u_ring.send(bytes, length, 2);
          end
        join
        ring_cycles(4);
        $display("ring reset released at byte %0d of a %0d-byte frame", late, length);
        u_ring.read(8'h40 + 8'(length * 8 + late), data);
        u_ring.write(8'h3F, 8'h00);
        u_ring.write(8'h41, 8'h11 + 8'(late));
        u_ring.read(8'h41, data);
      end
    end
    read_all();
  endtask

  task automatic test_input_faults();
    int first;
    int short_index;
    int index;
    longint start;

    // Ignore a start of frame that comes before S(H+8)
    write_params("soft");
    first = schedule("f8e", 8, cycle + 300, P_FULL, 1);
    void'(expect_output(first, "soft"));
    wait_until(frame_start[first] + WINDOW_END);
    check_status(8'h00, 8'h02, "after a clean copy");
    index = schedule("f8f", 8, line_start(first, 12), P_FULL, 1, 2);
    wait_until(line_start(first, 13));
    check_status(8'h02, 8'h02, "after a start of frame inside the blanking");

    // Drop frames with a line period below the minimum or a spacing of 3
    start = line_start(first, 16);
    index = schedule("f8a", 8, start, P_FULL - 2, 1, 2);
    index = schedule("f8b", 8, start + 5000, 4000, 3, 1);

    // Send a frame of 2 lines, which holds no whole quad, so that it starts no band and produces no output
    short_index = schedule("f8b", 8, start + 10000, P_FULL, 1, 2);
    start = line_start(short_index, 10);

    // End a frame of 10 lines after its whole quads, and take the data of a pixel without a valid,
    // a stray pixel and a moved TLAST
    index = schedule("f10a", 10, start, P_FULL, 1);
    valid_low_line[index] = 2;
    valid_low_column[index] = 500;
    stray_line[index] = 4;
    tlast_line[index] = 6;
    tlast_column[index] = 1000;
    void'(expect_output(index, "soft", "", "", 8));
    wait_until(frame_start[short_index] + WINDOW_END);
    check_status(8'h00, 8'h02, "after the copy of the short frame");
    wait_until(line_start(short_index, 3));
    check_status(8'h02, 8'h02, "after a frame without a whole quad");
    wait_until(frame_start[index] + WINDOW_END);
    check_status(8'h00, 8'h02, "after the next copy");
    wait_until(line_start(index, 7));
    check_status(8'h02, 8'h02, "after pixel faults");
    drain();
  endtask

  // Sweep bursts of three writes, one idle byte apart, over a start of frame with both clocks at speed. The first
  // write closes 5 to 1 ring clocks before the four clocks of the freeze, so the first write of the second pair
  // closes in each clock of the freeze and in the one after it. One sweep keeps the burst in one staging bank and
  // one moves between two banks. Every other burst writes the registers back, so that each frame also shows the
  // late writes of the burst before.
  task automatic test_late_writes();
    string bank_name [2];
    logic [7:0] addresses [2][3];
    logic [7:0] forward [2][3];
    logic [7:0] back [2][3];
    string names [4];
    logic [7:0] values [3];
    logic [7:0] after_first [256];
    logic [7:0] data;
    logic [7:0] status;
    bit lost [3];
    string lost_text;
    int first_close;
    int position;
    int index;
    int slot [10];
    string intended [10];
    string summary [10];
    longint earliest;
    longint start;
    bit go_forward;
    int lost_alignments;

    bank_name = '{"one bank", "two banks"};
    addresses = '{'{8'h80, 8'h81, 8'h82}, '{8'h80, 8'h03, 8'h81}};
    forward = '{'{8'h30, 8'h3C, 8'h14}, '{8'h30, 8'h04, 8'h3C}};
    back = '{'{8'h20, 8'h20, 8'h20}, '{8'h20, 8'h00, 8'h20}};
    names = '{"reset", "reset_boost", "late_bank", "late_banks"};
    blank_noise = 0;
    lost_alignments = 0;
    // Leave the blanking after a frame that the run before this test sent
    earliest = cycle + 300;
    if (frame_count > 0 && line_start(frame_count - 1, 16) > earliest) earliest = line_start(frame_count - 1, 16);

    for (int sweep = 0; sweep < 2; sweep++) begin
      write_params("reset");
      ring_cycles(2);
      for (int step = 0; step < 5; step++) begin
        start = phased_start((earliest > cycle + 300) ? earliest : cycle + 300);
        index = schedule("f8a", 8, start, P_FULL, 1);

        // Predict the frame: the first write lands before the freeze and the other two wait for the next frame
        go_forward = 1;
        for (int i = 0; i < 3; i++) if (u_ring.staging[addresses[sweep][i]] !== back[sweep][i]) go_forward = 0;
        for (int i = 0; i < 3; i++) values[i] = go_forward ? forward[sweep][i] : back[sweep][i];
        after_first = u_ring.staging;
        after_first[addresses[sweep][0]] = values[0];
        intended[5 * sweep + step] = case_of(after_first, names);
        if (intended[5 * sweep + step] == "")
          fail($sformatf("no case holds the tables predicted for frame %0d", index));

        // The first write of the last step closes in the clock that raises the freeze, so either frame may take it
        position = step - 5;
        first_close = freeze_edge(start) + position;
        if (step == 4)
          slot[5 * sweep + step] = expect_output(index, intended[5 * sweep + step], case_of(u_ring.staging, names));
        else
          slot[5 * sweep + step] = expect_output(index, intended[5 * sweep + step]);

        wait_until(start - 60);
        // Place the burst from the ring edge that first sees the freeze. The ports cannot show that edge, and the
        // losses on release 1.0 fall where this places them.
        late_burst(start, first_close, 3, addresses[sweep], values);

        // Read every write back once the freeze is over, and the status
        ring_cycles(8);
        for (int i = 0; i < 3; i++) begin
          u_ring.read(addresses[sweep][i], data);
          lost[i] = (data !== values[i]);
          if (lost[i]) fail($sformatf("late write to %02h lost, reads %02h instead of %02h", addresses[sweep][i], data,
                                      values[i]));
        end
        u_ring.read_status(8'h00, 8'h07, status);

        // Report each pair of the burst as one alignment
        for (int pair = 0; pair < 2; pair++) begin
          lost_text = "both kept";
          if (lost[pair] || lost[pair + 1]) begin
            lost_text = $sformatf("write to %02h lost", addresses[sweep][lost[pair] ? pair : pair + 1]);
            lost_alignments++;
          end
          $display("late_writes: %s, writes to %02h and %02h, first close at freeze %s: %s, %s %02h (write_lost %0d)",
                   bank_name[sweep], addresses[sweep][pair], addresses[sweep][pair + 1],
                   signed_text(position + 5 * pair), lost_text, "status after the burst", status, status[2]);
        end
        summary[5 * sweep + step] = $sformatf("%s, burst from freeze %s", bank_name[sweep], signed_text(position));

        // Start again from the reset values after a loss, which also clears write_lost
        if (lost[0] || lost[1] || lost[2] || status[2]) begin
          ring_reset(RING_RESET_CYCLES);
          ring_cycles(2);
        end
        earliest = line_start(index, 16);
      end
    end

    // A five-byte write whose byte 3 comes in the clock that ends the freeze, behind a late write, is taken
    // by the second entry and moves up into the head in its fourth byte, but must never land
    write_params("reset");
    ring_cycles(2);
    start = phased_start((earliest > cycle + 300) ? earliest : cycle + 300);
    index = schedule("f8a", 8, start, P_FULL, 1);
    after_first = u_ring.staging;
    after_first[8'h80] = 8'h30;
    void'(expect_output(index, case_of(after_first, names)));
    wait_until(start - 60);
    long_burst(start, freeze_edge(start) - 5);
    ring_cycles(8);
    u_ring.read(8'h80, data);
    if (data !== 8'h30) fail($sformatf("write to 80 before the five-byte frame reads %02h", data));
    u_ring.read(8'h81, data);
    if (data !== 8'h3C) fail($sformatf("late write to 81 before the five-byte frame reads %02h", data));
    u_ring.read(8'h82, data);
    if (data !== 8'h20) fail($sformatf("the five-byte frame to 82 landed, 82 reads %02h", data));
    u_ring.read_status(8'h00, 8'h07, status);
    $display("late_writes: five-byte frame behind a late write ignored, 82 reads %02h, status %02h", data, status);
    drain();

    for (int k = 0; k < 10; k++)
      $display("late_writes: frame %0d (%s) used %s, predicted %s", expect_frame[slot[k]], summary[k], matched[slot[k]],
               intended[k]);
    $display("late_writes: %0d of 20 alignments lost a write", lost_alignments);
  endtask

  // Fill both entries of the late-write buffer while clk is stopped in a copy, and end the wait with a ring reset
  // and then a core reset, or by restarting clk with a third write lost and frames of the wrong length sent.
  // Between them two writes to one register go across a freeze at speed. The frame after each case checks it.
  task automatic test_late_writes_stopped();
    logic [7:0] bytes [8];
    logic [7:0] data;
    logic [7:0] addresses [3];
    logic [7:0] values [3];
    int cut;
    int first;
    int second;
    int third;

    // Fill both entries and lose a third write, then empty them with a ring reset, which clears write_lost
    blank_noise = 0;
    cut = schedule("f8a", 8, cycle + 300, P_FULL, 1);
    stop_core_clock(frame_start[cut], 6, 4);
    u_ring.write(8'h04, 8'h01);
    u_ring.write(8'h80, 8'h55);
    u_ring.write(8'h80, 8'h20);
    check_status(8'h04, 8'h04, "with a third write lost in the freeze");
    ring_reset(RING_RESET_CYCLES);
    ring_cycles(2);
    check_status(8'h00, 8'h04, "after a ring reset in the freeze");

    // Fill them again and let both land through a core reset, which cuts the frame whose copy they wait on. The
    // staging registers take the ring reset's clear first and the two writes after it.
    u_ring.write(8'h80, 8'h55);
    u_ring.write(8'h80, 8'h30);
    rst_n = 1'b0;
    cut_output(cycle);
    stop_input(cycle);
    $display("rst_n asserted with clk stopped and two writes waiting");
    ring_cycles(6);
    u_ring.thaw();
    clk_run = 1;
    #(clk_period_ns * core_reset_cycles);
    rst_n = 1'b1;
    read_all();
    check_status(8'h00, 8'h07, "after the core reset with two writes waiting");

    // Send two writes to one register one idle byte apart, the first closing one clock into the freeze
    first = schedule("f8a", 8, phased_start(cycle + 300), P_FULL, 1);
    void'(expect_output(first, "reset_boost"));
    addresses = '{8'h80, 8'h80, 8'h00};
    values = '{8'h55, 8'h20, 8'h00};
    wait_until(frame_start[first] - 60);
    late_burst(frame_start[first], freeze_edge(frame_start[first]) + 1, 2, addresses, values);
    ring_cycles(8);
    u_ring.read(8'h80, data);
    check_status(8'h00, 8'h07, "after two writes to one register across the freeze");

    // Fill both entries around frames of three and five bytes, then lose a third write
    second = schedule("f8a", 8, line_start(first, 16), P_FULL, 1);
    void'(expect_output(second, "reset"));
    stop_core_clock(frame_start[second], 6, 4);
    bytes = '{8'h5A, 8'h01, 8'h80, 8'h44, 8'h99, 8'h00, 8'h00, 8'h00};
    u_ring.send(bytes, 3, 1);
    u_ring.write(8'h80, 8'h55);
    u_ring.send(bytes, 5, 1);
    u_ring.send(bytes, 3, 2);
    u_ring.write(8'h80, 8'h30);
    check_status(8'h00, 8'h04, "with both entries full");
    u_ring.read(8'h80, data);
    u_ring.write(8'h04, 8'h01);
    check_status(8'h04, 8'h04, "after a third write in the freeze");
    start_core_clock();
    u_ring.read(8'h80, data);
    u_ring.read(8'h04, data);

    // The next frame takes both writes, the later value of the register, and not the lost one
    third = schedule("f8a", 8, line_start(second, 16), P_FULL, 1);
    void'(expect_output(third, "reset_boost"));
    wait_until(frame_start[third] + WINDOW_END);
    check_status(8'h04, 8'h07, "after the next copy");
    drain();
  endtask

  // Status write cases. Each case starts from a ring reset, so that a case that fails leaves the next one a known
  // state, and ends with a verdict line. The reference also tracks write_lost as release 1.2 sets it, where every
  // status frame is ignored, and the verdict says whether any status read of the case would differ there.

  string case_test = "";
  string case_name = "";
  int case_errors = 0;
  int case_differ = 0;
  int case_count = 0;
  int case_failed = 0;
  int cases_differ = 0;
  int weight_count = 0;
  logic [7:0] case_addresses [$];

  function automatic void case_start(input string test, input string name);
    case_test = test;
    case_name = name;
    case_errors = errors + u_ring.errors;
    case_differ = u_ring.status_reads_differ;
    $display("%s: case %s", test, name);
  endfunction

  function automatic void case_end();
    int count;
    bit differs;
    string verdict;
    string relation;
    count = errors + u_ring.errors - case_errors;
    differs = (u_ring.status_reads_differ > case_differ);
    case_count++;
    if (count > 0) case_failed++;
    if (differs) cases_differ++;
    verdict = (count == 0) ? "pass" : $sformatf("FAIL with %0d errors", count);
    relation = differs ? "differs from" : "same as";
    $display("%s: %s: %s, write_lost %0d, %s release 1.2", case_test, case_name, verdict, u_ring.write_lost,
             relation);
  endfunction

  function automatic void case_summary();
    $display("%s: %0d cases, %0d failed, %0d differ from release 1.2", case_test, case_count, case_failed,
             cases_differ);
  endfunction

  // Pick the next weight register and a value that differs from its reset value
  function automatic logic [7:0] next_weight(output logic [7:0] value);
    logic [7:0] address;
    address = 8'h40 + 8'(weight_count % 64);
    value = 8'h80 | 8'(weight_count % 128);
    weight_count++;
    case_addresses.push_back(address);
    return address;
  endfunction

  task automatic start_clean();
    ring_reset(RING_RESET_CYCLES);
    ring_cycles(2);
  endtask

  // Cut the last frame of the test before with a core reset, since its output may not be expected
  task automatic cut_last_frame();
    longint first_edge;
    core_reset(core_reset_cycles, first_edge);
  endtask

  // Start a frame and stop clk in its copy
  task automatic stopped_copy();
    int index;
    index = schedule("f8a", 8, cycle + 50, P_FULL, 1);
    stop_core_clock(frame_start[index], 6, 4);
  endtask

  // End a copy that holds clk stopped with a core reset, which also cuts its frame. The ring side releases the
  // freeze once it sees the request low, and the waiting writes land.
  task automatic release_copy();
    rst_n = 1'b0;
    cut_output(cycle);
    stop_input(cycle);
    ring_cycles(6);
    u_ring.thaw();
    clk_run = 1;
    #(clk_period_ns * core_reset_cycles);
    rst_n = 1'b1;
    $display("copy released by a core reset, clk restarted");
    ring_cycles(4);
  endtask

  // Read the status with write_lost as given, or as the reference alone predicts for -1
  task automatic status_is(input int lost, input string what);
    check_status((lost == 1) ? 8'h04 : 8'h00, (lost < 0) ? 8'h03 : 8'h07, what);
  endtask

  // Read back the control registers and every register that the case wrote
  task automatic read_case_registers();
    logic [7:0] data;
    for (int address = 0; address <= 4; address++) u_ring.read(8'(address), data);
    foreach (case_addresses[i]) u_ring.read(case_addresses[i], data);
    case_addresses.delete();
  endtask

  // Lose a third write while clk is stopped in a copy, and release the copy
  task automatic set_write_lost();
    logic [7:0] value;
    logic [7:0] address;
    stopped_copy();
    for (int i = 0; i < 3; i++) begin
      address = next_weight(value);
      u_ring.write(address, value);
    end
    release_copy();
    status_is(1, "after a lost write");
  endtask

  // Send write frames with the given idle bytes after each. W writes the next weight, R reads the status, and the
  // other letters are status frames: C writes 04, Z 00, N FB and A FF.
  task automatic send_sequence(input string kinds, input int gap);
    logic [7:0] bytes [8];
    logic [7:0] value;
    for (int i = 0; i < kinds.len(); i++) begin
      bytes = '{8'h5A, 8'h01, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      case (kinds[i])
        "W": begin
          bytes[2] = next_weight(value);
          bytes[3] = value;
        end
        "C": bytes[3] = 8'h04;
        "Z": bytes[3] = 8'h00;
        "N": bytes[3] = 8'hFB;
        "A": bytes[3] = 8'hFF;
        default: ;
      endcase
      if (kinds[i] == "R") status_is(-1, "in the sequence");
      else u_ring.send(bytes, 4, gap);
    end
  endtask

  // With clk stopped in a copy, send a sequence and read the status, then release the copy and read the status
  // and the registers again. With preset, a write lost in the copy before sets write_lost first. With reset_at,
  // a ring reset is asserted that many ring clocks into the sequence.
  task automatic stopped_case(input string name, input bit preset, input string kinds, input int gap, input int lost,
                              input int reset_at = -1);
    case_start("status_stopped", name);
    start_clean();
    if (preset) set_write_lost();
    stopped_copy();
    if (reset_at < 0) begin
      send_sequence(kinds, gap);
    end else begin
      fork
        send_sequence(kinds, gap);
        begin
          ring_cycles(reset_at);
          ring_reset(RING_RESET_CYCLES);
        end
      join
    end
    status_is(lost, "in the copy");
    release_copy();
    status_is(lost, "after the release");
    read_case_registers();
    case_end();
  endtask

  // Send a status frame between two writes, one idle byte apart, closing at the given ring clock from the start
  // of the freeze of a copy at speed, after a lost write has set write_lost
  task automatic clear_at_speed(input int position, input logic [7:0] value);
    logic [7:0] addresses [3];
    logic [7:0] values [3];
    logic [7:0] data;
    longint start;
    longint first_edge;
    int index;
    case_start("status_clear", $sformatf("status %02h closing at freeze %s, both clocks at speed", value,
                                         signed_text(position)));
    start_clean();
    set_write_lost();
    addresses[0] = next_weight(values[0]);
    addresses[1] = 8'h05;
    values[1] = value;
    addresses[2] = next_weight(values[2]);
    start = phased_start(cycle + 100);
    index = schedule("f8a", 8, start, P_FULL, 1);
    wait_until(start - 60);

    // Close the status frame, second in the burst, at the given ring clock from the freeze
    late_burst(start, freeze_edge(start) + position - 5, 3, addresses, values);
    ring_cycles(8);
    status_is(value[2] ? 0 : 1, "after the burst");
    read_case_registers();
    core_reset(core_reset_cycles, first_edge);
    case_end();
  endtask

  // Clear write_lost outside the freeze and at speed across a copy, after status writes that must not clear it,
  // with a ring reset at each byte of a clear, and keep every staging register
  task automatic test_status_clear();
    logic [7:0] values [$];
    int offsets [$];
    int positions [$];
    logic [7:0] data [$];
    int index;
    longint start;
    blank_noise = 0;
    cut_last_frame();

    // Status writes without bit 2, then the clear, outside the freeze
    case_start("status_clear", "status 03, fb, 00 and f8 outside the freeze");
    start_clean();
    set_write_lost();
    values = '{8'h03, 8'hFB, 8'h00, 8'hF8};
    foreach (values[i]) begin
      u_ring.write(8'h05, values[i]);
      status_is(1, $sformatf("after status %02h", values[i]));
    end
    read_case_registers();
    case_end();

    case_start("status_clear", "clear outside the freeze");
    values = '{8'h04, 8'hFF};
    foreach (values[i]) begin
      u_ring.write(8'h05, values[i]);
      status_is(0, $sformatf("after status %02h", values[i]));
    end
    read_case_registers();
    case_end();

    // Assert a ring reset at each byte of a clear and at the idle byte after it
    offsets = '{0, 1, 2, 3, 4, 5, 6};
    foreach (offsets[i]) begin
      case_start("status_clear", $sformatf("clear with a ring reset asserted %0d ring clocks into it", offsets[i]));
      start_clean();
      set_write_lost();
      fork
        u_ring.write(8'h05, 8'h04);
        begin
          ring_cycles(offsets[i]);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      ring_cycles(2);
      status_is(0, "after the ring reset");
      read_case_registers();
      case_end();
    end

    // Close a status frame at every ring clock from the one before the freeze to the eighth after its start, first
    // into the head entry and then behind a late write. Frames without bit 2 go in the freeze and behind a write.
    positions = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 1, 6};
    data = '{8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFB, 8'h03};
    foreach (positions[i]) clear_at_speed(positions[i], data[i]);

    // Send status frames across a copy at speed, and check that the frame uses the staged set unchanged
    case_start("status_clear", "status frames across a copy at speed, staged set unchanged");
    start_clean();
    write_params("odd");
    start = phased_start(cycle + 300);
    index = schedule("f8a", 8, start, P_FULL, 1);
    void'(expect_output(index, "odd"));
    wait_until(start - 60);
    values = '{8'hFF, 8'h00, 8'hFB, 8'h04, 8'hFF, 8'h00, 8'hFB, 8'h04, 8'hFF, 8'h00, 8'hFB, 8'h04};
    #(ring_edge_after(start, freeze_edge(start) - 10) + 1.0 - $realtime);
    foreach (values[i]) u_ring.write(8'h05, values[i]);
    ring_cycles(8);
    status_is(0, "after status frames across the copy");
    read_all();
    drain();
    case_end();

    start_clean();
    case_summary();
  endtask

  // Stopped-copy cases, listed first and run from one loop
  string stopped_names [$];
  bit stopped_presets [$];
  string stopped_kinds [$];
  int stopped_gaps [$];
  int stopped_losts [$];
  int stopped_resets [$];

  function automatic void add_stopped(input string name, input bit preset, input string kinds, input int gap,
                                      input int lost, input int reset_at = -1);
    stopped_names.push_back(name);
    stopped_presets.push_back(preset);
    stopped_kinds.push_back(kinds);
    stopped_gaps.push_back(gap);
    stopped_losts.push_back(lost);
    stopped_resets.push_back(reset_at);
  endfunction

  // With clk stopped in a copy: a clear and a loss in both orders at one to four idle bytes, status frames of
  // each kind between two writes, a status frame with both entries full, and a ring reset inside a sequence
  task automatic test_status_stopped();
    for (int gap = 1; gap <= 4; gap++) begin
      add_stopped($sformatf("clear, write, write, lost write, %0d idle", gap), 1, "CWWW", gap, 1);
      add_stopped($sformatf("write, clear, write, lost write, %0d idle", gap), 1, "WCWW", gap, 1);
      add_stopped($sformatf("write, write, lost write, clear, %0d idle", gap), 0, "WWWC", gap, 1);
      add_stopped($sformatf("write, status 00, write, %0d idle", gap), 0, "WZW", gap, 0);
    end
    add_stopped("write, status fb, write", 0, "WNW", 1, 0);
    add_stopped("write, status ff, write, write", 0, "WAWW", 1, 1);
    add_stopped("clear read back in the copy, then a lost write", 1, "CRWWW", 1, 1);
    add_stopped("write, write, status 04 with both entries full", 0, "WWC", 1, 1);
    add_stopped("write, write, status fb with both entries full", 0, "WWN", 1, 1);
    add_stopped("write, write, status 00 with both entries full", 0, "WWZ", 1, 1);

    // Ring resets inside longer sequences, whose later frames find the entries empty
    for (int reset_at = 2; reset_at < 40; reset_at += 5)
      add_stopped($sformatf("clear, write, write, lost write, twice, ring reset at ring clock %0d", reset_at), 1,
                  "CWWWCWWW", 1, -1, reset_at);
    for (int reset_at = 1; reset_at < 25; reset_at += 4)
      add_stopped($sformatf("write, status 00, write, write, write, ring reset at ring clock %0d", reset_at), 0,
                  "WZWWW", 1, -1, reset_at);
    for (int reset_at = 3; reset_at < 30; reset_at += 4)
      add_stopped($sformatf("write, write, status 04, twice, ring reset at ring clock %0d", reset_at), 0, "WWCWWC",
                  1, -1, reset_at);

    blank_noise = 0;
    cut_last_frame();
    foreach (stopped_names[i])
      stopped_case(stopped_names[i], stopped_presets[i], stopped_kinds[i], stopped_gaps[i], stopped_losts[i],
                   stopped_resets[i]);
    start_clean();
    case_summary();
  endtask

  // Assert both resets at once from the power-up state, hold each for its minimum length, and start a frame at the
  // first core edge out of reset. The frame must use the reset values, whether its copy lands or is missed.
  task automatic test_random_start();
    int index;
    logic [7:0] data;
    blank_noise = 0;
    $display("random start: ring_clk phase %.1f ns, rst_n held %0d clk periods, ring_rst_n %0d ring_clk periods",
             ring_period_ns * ring_phase, core_reset_cycles, RING_RESET_CYCLES);

    // Assert both resets just after time zero with scan_mode high, which takes the synchronizers out of the path, and
    // then lower scan_mode. The simulator resets a flip-flop only on an edge of its reset, and a synchronized reset
    // that the random start left low would never fall, leaving flip-flops behind a closed clock gate at their random
    // values.
    scan_mode = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.001;
    u_ring.check_on = 1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.001;
    scan_mode = 1'b0;
    fork
      begin
        #1;
        if ({pix_out_tvalid, pix_out_tuser, pix_out_tlast, pix_out_tdata} !== 19'h0)
          fail($sformatf("outputs valid %b, data %h, tuser %b, tlast %b one ns after rst_n", pix_out_tvalid,
                         pix_out_tdata, pix_out_tuser, pix_out_tlast));
        monitor_on = 1;
      end
      begin
        #(clk_period_ns * core_reset_cycles);
        rst_n = 1'b1;
        index = schedule("f8a", 8, cycle + 2, P_FULL, 1);
      end
      begin
        #(ring_period_ns * RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
      end
    join
    void'(expect_output(index, "reset"));
    wait_until(frame_start[index] + WINDOW_END);
    ring_cycles(4);
    u_ring.read_status(8'h00, 8'h06, data);
    $display("random start: copy_missed %0d", data[0]);
    read_all();
    drain();
  endtask

  // Run the test that the plusargs name

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    set_period();
    $display("test %s, clk period %.3f ns, ring period %.1f ns, %0d lanes", test_name, clk_period_ns, ring_period_ns,
             LANES);

    // Hold rst_n for the specification's four ring clocks unless told otherwise. The core sees the acknowledge of a
    // copy low at most seven ring clocks and four clk edges after the TUSER edge, and the sweep goes one edge past.
    core_reset_cycles = clk_edges(RING_RESET_CYCLES * ring_period_ns);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    handshake_cycles = clk_edges(7 * ring_period_ns) + 5;
    $display("rst_n held %0d clk periods, handshake sweep over %0d clk edges", core_reset_cycles, handshake_cycles);
    if (test_name != "random_start") start_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "half_rate": test_half_rate();
      "edges": test_edges();
      "tables": test_tables();
      "blanking": test_blanking();
      "registers": begin
        test_late_writes();
        drain();
        test_registers();
        test_status_clear();
      end
      "resets": test_resets();
      "copy_reset": test_copy_reset();
      "ring_stop": begin
        test_ring_stop();
        drain();
        test_late_writes_stopped();
        test_status_stopped();
      end
      "ring_reset_bytes": test_ring_reset_bytes();
      "input_faults": test_input_faults();
      "random_start": test_random_start();
      "late_writes": test_late_writes();
      "late_writes_stopped": test_late_writes_stopped();
      "status_clear": test_status_clear();
      "status_stopped": test_status_stopped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  // Stop a run that hangs
  initial begin
    #(4_000_000.0);
    fail("watchdog: the run did not finish within 4 ms of simulated time");
    finish();
  end

  function automatic void finish();
    errors += u_ring.errors;
    $display("test %s: %0d pixel frames checked, %0d ring writes decoded, %0d errors at cycle %0d", test_name,
             head, u_ring.write_count, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
