--- a/tb/sliven_tb.sv
+++ b/tb/sliven_tb.sv
@@ -13,7 +13,7 @@
   localparam int P_FULL = 1292;
   localparam int P_HALF = 2584;
   localparam int POOL_WORDS = 1 << 20;
-  localparam int MAX_FRAMES = 64;
+  localparam int MAX_FRAMES = 256;
   localparam int MISS_SLACK = 64;
   localparam logic [12:0] EMPTY = 13'h1000;
   localparam int RING_RESET_CYCLES = 4;
@@ -843,7 +843,7 @@
     u_ring.read(8'h83, data);
 
     // Go through the registers while the frame is processed, once its parameters are copied. Write every register,
-    // the read-only and unmapped ones too, and read them back.
+    // the unmapped ones too, and read them back. FF to status clears write_lost.
     wait_until(frame_start[first] + WINDOW_END);
     for (int address = 0; address < 256; address++) begin
       if (u_ring.writable(8'(address))) u_ring.write(8'(address), 8'(address * 7 + 3));
@@ -853,7 +853,7 @@
     foreach (unmapped[i]) u_ring.write(unmapped[i], 8'h5C);
     read_all();
     wait_until(line_start(first, 7));
-    check_status(8'h06, 8'hFF, "after writes, a lost write and input faults");
+    check_status(8'h02, 8'hFF, "after writes, a cleared lost write and input faults");
     foreach (unmapped[i]) u_ring.read(unmapped[i], data);
     $display("wrote and read back every register");
 
@@ -892,10 +892,10 @@
     u_ring.send(bytes, 0, 2);
     $display("checked forwarding of random traffic");
 
-    // Clear input_error with the next copy, then write_lost with a ring reset
+    // Clear input_error with the next copy, and keep the status clear through a ring reset
     second = schedule("f8b", 8, (cycle + 300 > line_start(first, 16)) ? cycle + 300 : line_start(first, 16), P_FULL, 1);
     wait_until(frame_start[second] + WINDOW_END);
-    check_status(8'h04, 8'h07, "after the next copy");
+    check_status(8'h00, 8'h07, "after the next copy");
     ring_reset(RING_RESET_CYCLES);
     ring_cycles(2);
     check_status(8'h00, 8'h07, "after ring reset");
@@ -1458,6 +1458,331 @@
     drain();
   endtask
 
+  // Status write cases. Each case starts from a ring reset, so that a case that fails leaves the next one a known
+  // state, and ends with a verdict line. The reference also tracks write_lost as release 1.2 sets it, where every
+  // status frame is ignored, and the verdict says whether any status read of the case would differ there.
+
+  string case_test = "";
+  string case_name = "";
+  int case_errors = 0;
+  int case_differ = 0;
+  int case_count = 0;
+  int case_failed = 0;
+  int cases_differ = 0;
+  int weight_count = 0;
+  logic [7:0] case_addresses [$];
+
+  function automatic void case_start(input string test, input string name);
+    case_test = test;
+    case_name = name;
+    case_errors = errors + u_ring.errors;
+    case_differ = u_ring.status_reads_differ;
+    $display("%s: case %s", test, name);
+  endfunction
+
+  function automatic void case_end();
+    int count;
+    bit differs;
+    string verdict;
+    string relation;
+    count = errors + u_ring.errors - case_errors;
+    differs = (u_ring.status_reads_differ > case_differ);
+    case_count++;
+    if (count > 0) case_failed++;
+    if (differs) cases_differ++;
+    verdict = (count == 0) ? "pass" : $sformatf("FAIL with %0d errors", count);
+    relation = differs ? "differs from" : "same as";
+    $display("%s: %s: %s, write_lost %0d, %s release 1.2", case_test, case_name, verdict, u_ring.write_lost,
+             relation);
+  endfunction
+
+  function automatic void case_summary();
+    $display("%s: %0d cases, %0d failed, %0d differ from release 1.2", case_test, case_count, case_failed,
+             cases_differ);
+  endfunction
+
+  // Pick the next weight register and a value that differs from its reset value
+  function automatic logic [7:0] next_weight(output logic [7:0] value);
+    logic [7:0] address;
+    address = 8'h40 + 8'(weight_count % 64);
+    value = 8'h80 | 8'(weight_count % 128);
+    weight_count++;
+    case_addresses.push_back(address);
+    return address;
+  endfunction
+
+  task automatic start_clean();
+    ring_reset(RING_RESET_CYCLES);
+    ring_cycles(2);
+  endtask
+
+  // Cut the last frame of the test before with a core reset, since its output may not be expected
+  task automatic cut_last_frame();
+    longint first_edge;
+    core_reset(core_reset_cycles, first_edge);
+  endtask
+
+  // Start a frame and stop clk in its copy
+  task automatic stopped_copy();
+    int index;
+    index = schedule("f8a", 8, cycle + 50, P_FULL, 1);
+    stop_core_clock(frame_start[index], 6, 4);
+  endtask
+
+  // End a copy that holds clk stopped with a core reset, which also cuts its frame. The ring side releases the
+  // freeze once it sees the request low, and the waiting writes land.
+  task automatic release_copy();
+    rst_n = 1'b0;
+    cut_output(cycle);
+    stop_input(cycle);
+    ring_cycles(6);
+    u_ring.thaw();
+    clk_run = 1;
+    #(clk_period_ns * core_reset_cycles);
+    rst_n = 1'b1;
+    $display("copy released by a core reset, clk restarted");
+    ring_cycles(4);
+  endtask
+
+  // Read the status with write_lost as given, or as the reference alone predicts for -1
+  task automatic status_is(input int lost, input string what);
+    check_status((lost == 1) ? 8'h04 : 8'h00, (lost < 0) ? 8'h03 : 8'h07, what);
+  endtask
+
+  // Read back the control registers and every register that the case wrote
+  task automatic read_case_registers();
+    logic [7:0] data;
+    for (int address = 0; address <= 4; address++) u_ring.read(8'(address), data);
+    foreach (case_addresses[i]) u_ring.read(case_addresses[i], data);
+    case_addresses.delete();
+  endtask
+
+  // Lose a third write while clk is stopped in a copy, and release the copy
+  task automatic set_write_lost();
+    logic [7:0] value;
+    logic [7:0] address;
+    stopped_copy();
+    for (int i = 0; i < 3; i++) begin
+      address = next_weight(value);
+      u_ring.write(address, value);
+    end
+    release_copy();
+    status_is(1, "after a lost write");
+  endtask
+
+  // Send write frames with the given idle bytes after each. W writes the next weight, R reads the status, and the
+  // other letters are status frames: C writes 04, Z 00, N FB and A FF.
+  task automatic send_sequence(input string kinds, input int gap);
+    logic [7:0] bytes [8];
+    logic [7:0] value;
+    for (int i = 0; i < kinds.len(); i++) begin
+      bytes = '{8'h5A, 8'h01, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      case (kinds[i])
+        "W": begin
+          bytes[2] = next_weight(value);
+          bytes[3] = value;
+        end
+        "C": bytes[3] = 8'h04;
+        "Z": bytes[3] = 8'h00;
+        "N": bytes[3] = 8'hFB;
+        "A": bytes[3] = 8'hFF;
+        default: ;
+      endcase
+      if (kinds[i] == "R") status_is(-1, "in the sequence");
+      else u_ring.send(bytes, 4, gap);
+    end
+  endtask
+
+  // With clk stopped in a copy, send a sequence and read the status, then release the copy and read the status
+  // and the registers again. With preset, a write lost in the copy before sets write_lost first. With reset_at,
+  // a ring reset is asserted that many ring clocks into the sequence.
+  task automatic stopped_case(input string name, input bit preset, input string kinds, input int gap, input int lost,
+                              input int reset_at = -1);
+    case_start("status_stopped", name);
+    start_clean();
+    if (preset) set_write_lost();
+    stopped_copy();
+    if (reset_at < 0) begin
+      send_sequence(kinds, gap);
+    end else begin
+      fork
+        send_sequence(kinds, gap);
+        begin
+          ring_cycles(reset_at);
+          ring_reset(RING_RESET_CYCLES);
+        end
+      join
+    end
+    status_is(lost, "in the copy");
+    release_copy();
+    status_is(lost, "after the release");
+    read_case_registers();
+    case_end();
+  endtask
+
+  // Send a status frame between two writes, one idle byte apart, closing at the given ring clock from the start
+  // of the freeze of a copy at speed, after a lost write has set write_lost
+  task automatic clear_at_speed(input int position, input logic [7:0] value);
+    logic [7:0] addresses [3];
+    logic [7:0] values [3];
+    logic [7:0] data;
+    longint start;
+    longint first_edge;
+    int index;
+    case_start("status_clear", $sformatf("status %02h closing at freeze %s, both clocks at speed", value,
+                                         signed_text(position)));
+    start_clean();
+    set_write_lost();
+    addresses[0] = next_weight(values[0]);
+    addresses[1] = 8'h05;
+    values[1] = value;
+    addresses[2] = next_weight(values[2]);
+    start = phased_start(cycle + 100);
+    index = schedule("f8a", 8, start, P_FULL, 1);
+    wait_until(start - 60);
+
+    // The freeze rises at the fourth ring edge after the TUSER, as in late_writes
+    late_burst(start, position - 1, 3, addresses, values);
+    ring_cycles(8);
+    status_is(value[2] ? 0 : 1, "after the burst");
+    read_case_registers();
+    core_reset(core_reset_cycles, first_edge);
+    case_end();
+  endtask
+
+  // Clear write_lost outside the freeze and at speed across a copy, after status writes that must not clear it,
+  // with a ring reset at each byte of a clear, and keep every staging register
+  task automatic test_status_clear();
+    logic [7:0] values [$];
+    int offsets [$];
+    int positions [$];
+    logic [7:0] data [$];
+    int index;
+    longint start;
+    blank_noise = 0;
+    cut_last_frame();
+
+    // Status writes without bit 2, then the clear, outside the freeze
+    case_start("status_clear", "status 03, fb, 00 and f8 outside the freeze");
+    start_clean();
+    set_write_lost();
+    values = '{8'h03, 8'hFB, 8'h00, 8'hF8};
+    foreach (values[i]) begin
+      u_ring.write(8'h05, values[i]);
+      status_is(1, $sformatf("after status %02h", values[i]));
+    end
+    read_case_registers();
+    case_end();
+
+    case_start("status_clear", "clear outside the freeze");
+    values = '{8'h04, 8'hFF};
+    foreach (values[i]) begin
+      u_ring.write(8'h05, values[i]);
+      status_is(0, $sformatf("after status %02h", values[i]));
+    end
+    read_case_registers();
+    case_end();
+
+    // Assert a ring reset at each byte of a clear and at the idle byte after it
+    offsets = '{0, 1, 2, 3, 4, 5, 6};
+    foreach (offsets[i]) begin
+      case_start("status_clear", $sformatf("clear with a ring reset asserted %0d ring clocks into it", offsets[i]));
+      start_clean();
+      set_write_lost();
+      fork
+        u_ring.write(8'h05, 8'h04);
+        begin
+          ring_cycles(offsets[i]);
+          ring_reset(RING_RESET_CYCLES);
+        end
+      join
+      ring_cycles(2);
+      status_is(0, "after the ring reset");
+      read_case_registers();
+      case_end();
+    end
+
+    // Close a status frame at every ring clock from the one before the freeze to the eighth after its start, first
+    // into the head entry and then behind a late write. Frames without bit 2 go in the freeze and behind a write.
+    positions = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 1, 6};
+    data = '{8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFF, 8'h04, 8'hFB, 8'h03};
+    foreach (positions[i]) clear_at_speed(positions[i], data[i]);
+
+    // Send status frames across a copy at speed, and check that the frame uses the staged set unchanged
+    case_start("status_clear", "status frames across a copy at speed, staged set unchanged");
+    start_clean();
+    write_params("odd");
+    start = phased_start(cycle + 300);
+    index = schedule("f8a", 8, start, P_FULL, 1);
+    void'(expect_output(index, "odd"));
+    wait_until(start - 60);
+    values = '{8'hFF, 8'h00, 8'hFB, 8'h04, 8'hFF, 8'h00, 8'hFB, 8'h04, 8'hFF, 8'h00, 8'hFB, 8'h04};
+    #(ring_edge_after(start, -6) + 1.0 - $realtime);
+    foreach (values[i]) u_ring.write(8'h05, values[i]);
+    ring_cycles(8);
+    status_is(0, "after status frames across the copy");
+    read_all();
+    drain();
+    case_end();
+
+    start_clean();
+    case_summary();
+  endtask
+
+  // Stopped-copy cases, listed first and run from one loop
+  string stopped_names [$];
+  bit stopped_presets [$];
+  string stopped_kinds [$];
+  int stopped_gaps [$];
+  int stopped_losts [$];
+  int stopped_resets [$];
+
+  function automatic void add_stopped(input string name, input bit preset, input string kinds, input int gap,
+                                      input int lost, input int reset_at = -1);
+    stopped_names.push_back(name);
+    stopped_presets.push_back(preset);
+    stopped_kinds.push_back(kinds);
+    stopped_gaps.push_back(gap);
+    stopped_losts.push_back(lost);
+    stopped_resets.push_back(reset_at);
+  endfunction
+
+  // With clk stopped in a copy: a clear and a loss in both orders at one to four idle bytes, status frames of
+  // each kind between two writes, a status frame with both entries full, and a ring reset inside a sequence
+  task automatic test_status_stopped();
+    for (int gap = 1; gap <= 4; gap++) begin
+      add_stopped($sformatf("clear, write, write, lost write, %0d idle", gap), 1, "CWWW", gap, 1);
+      add_stopped($sformatf("write, clear, write, lost write, %0d idle", gap), 1, "WCWW", gap, 1);
+      add_stopped($sformatf("write, write, lost write, clear, %0d idle", gap), 0, "WWWC", gap, 1);
+      add_stopped($sformatf("write, status 00, write, %0d idle", gap), 0, "WZW", gap, 0);
+    end
+    add_stopped("write, status fb, write", 0, "WNW", 1, 0);
+    add_stopped("write, status ff, write, write", 0, "WAWW", 1, 1);
+    add_stopped("clear read back in the copy, then a lost write", 1, "CRWWW", 1, 1);
+    add_stopped("write, write, status 04 with both entries full", 0, "WWC", 1, 1);
+    add_stopped("write, write, status fb with both entries full", 0, "WWN", 1, 1);
+    add_stopped("write, write, status 00 with both entries full", 0, "WWZ", 1, 1);
+
+    // Ring resets inside longer sequences, whose later frames find the entries empty
+    for (int reset_at = 2; reset_at < 40; reset_at += 5)
+      add_stopped($sformatf("clear, write, write, lost write, twice, ring reset at ring clock %0d", reset_at), 1,
+                  "CWWWCWWW", 1, -1, reset_at);
+    for (int reset_at = 1; reset_at < 25; reset_at += 4)
+      add_stopped($sformatf("write, status 00, write, write, write, ring reset at ring clock %0d", reset_at), 0,
+                  "WZWWW", 1, -1, reset_at);
+    for (int reset_at = 3; reset_at < 30; reset_at += 4)
+      add_stopped($sformatf("write, write, status 04, twice, ring reset at ring clock %0d", reset_at), 0, "WWCWWC",
+                  1, -1, reset_at);
+
+    blank_noise = 0;
+    cut_last_frame();
+    foreach (stopped_names[i])
+      stopped_case(stopped_names[i], stopped_presets[i], stopped_kinds[i], stopped_gaps[i], stopped_losts[i],
+                   stopped_resets[i]);
+    start_clean();
+    case_summary();
+  endtask
+
   // Assert both resets at once from the power-up state, hold each for its minimum length, and start a frame at the
   // first core edge out of reset. The frame must use the reset values, whether its copy lands or is missed.
   task automatic test_random_start();
@@ -1528,6 +1853,7 @@
         test_late_writes();
         drain();
         test_registers();
+        test_status_clear();
       end
       "resets": test_resets();
       "copy_reset": test_copy_reset();
@@ -1535,12 +1861,15 @@
         test_ring_stop();
         drain();
         test_late_writes_stopped();
+        test_status_stopped();
       end
       "ring_reset_bytes": test_ring_reset_bytes();
       "input_faults": test_input_faults();
       "random_start": test_random_start();
       "late_writes": test_late_writes();
       "late_writes_stopped": test_late_writes_stopped();
+      "status_clear": test_status_clear();
+      "status_stopped": test_status_stopped();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
--- a/tb/sliven_tb_ring.sv
+++ b/tb/sliven_tb_ring.sv
@@ -36,6 +36,13 @@
   logic [7:0] status_expect = 8'h00;
   logic [7:0] status_mask = 8'h00;
 
+  // Release 1.2 ignores every status frame. Its write_lost is kept beside the real one, so that a case can say
+  // whether its status reads would differ there.
+  bit write_lost_before = 0;
+  int status_reads = 0;
+  int status_reads_differ = 0;
+  bit status_due = 0;
+
   // forwarding reference
   logic [8:0] expected_out = '0;
   logic [8:0] expected_mask = '1;
@@ -89,9 +96,19 @@
       late_count++;
     end else begin
       write_lost = 1;
+      write_lost_before = 1;
     end
   endfunction
 
+  // A status frame holds an entry only until its close, and with data bit 2 set it clears write_lost there. One
+  // that finds both entries full is lost like a write and clears nothing.
+  function automatic void status_write(input logic [7:0] data);
+    write_count++;
+    commit_times.push_back($realtime);
+    if (freeze && late_count == LATE_ENTRIES) write_lost = 1;
+    else if (data[2]) write_lost = 0;
+  endfunction
+
   // Release the model's freeze, as the ring side does once it sees the request low, and land the oldest entry first
   function automatic void thaw();
     freeze = 0;
@@ -116,9 +133,11 @@
     armed = 0;
     position = 0;
     reply_due = 0;
+    status_due = 0;
     expected_out = '0;
     expected_mask = '1;
     write_lost = 0;
+    write_lost_before = 0;
     late_count = 0;
     if (freeze) clear_at_thaw = 1;
     else clear_staging();
@@ -135,8 +154,12 @@
     logic [8:0] seen;
 
     seen = {ring_out_frame, ring_out_data};
-    if (check_on && ((seen ^ expected_out) & expected_mask) != 0)
+    if (check_on && status_due && ((seen ^ expected_out) & expected_mask) != 0)
+      fail($sformatf("status reads %02h, expected %02h under mask %02h", seen[7:0], expected_out[7:0],
+                     expected_mask[7:0]));
+    else if (check_on && ((seen ^ expected_out) & expected_mask) != 0)
       fail($sformatf("ring_out %b/%02h, expected %b/%02h", seen[8], seen[7:0], expected_out[8], expected_out[7:0]));
+    status_due = 0;
     if (check_on && $isunknown(seen))
       fail("ring_out is unknown");
     if (reply_due) begin
@@ -171,8 +194,14 @@
         if (position == 3 && received[0] == NODE && received[1] == READ) begin
           reply_due = 1;
           if (received[2] == STATUS) begin
-            out = {1'b1, status_expect};
-            expected_mask = {1'b1, status_mask};
+            // Predict write_lost and the zero bits at every read, and the core's two bits where the test knows them
+            if (status_mask[2] && status_expect[2] !== write_lost)
+              fail($sformatf("the test expects write_lost %0d, the reference %0d", status_expect[2], write_lost));
+            out = {1'b1, 5'b00000, write_lost, status_expect[1:0]};
+            expected_mask = {7'h7F, status_mask[1:0]};
+            status_due = 1;
+            status_reads++;
+            if (write_lost != write_lost_before) status_reads_differ++;
           end else begin
             out = {1'b1, writable(received[2]) ? staging[received[2]] : 8'h00};
             expected_mask = 9'h1FF;
@@ -180,8 +209,10 @@
         end
         position++;
       end else begin
-        if (previous_frame && position == 4 && received[0] == NODE && received[1] == WRITE)
-          commit(received[2], received[3]);
+        if (previous_frame && position == 4 && received[0] == NODE && received[1] == WRITE) begin
+          if (received[2] == STATUS) status_write(received[3]);
+          else if (writable(received[2])) commit(received[2], received[3]);
+        end
         out = {1'b0, data_in};
         position = 0;
       end
