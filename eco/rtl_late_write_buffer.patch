--- a/rtl/sliven_ring.sv
+++ b/rtl/sliven_ring.sv
@@ -84,6 +84,10 @@
   logic       capture_load;
   logic       captured;
   logic       buffer_valid;
+  logic       second_load;
+  logic       second_captured;
+  logic       second_valid;
+  logic       move_load;
   logic       write_lost;
 
   logic       frame_byte;
@@ -97,6 +101,12 @@
   logic       clear_go;
   logic       write_apply;
   logic       clear_apply;
+  logic       write_close;
+  logic       address_byte;
+  logic       head_free;
+  logic       head_free_next;
+  logic       second_waits;
+  logic       move_closed;
 
   // A frame that starts in the first clock out of reset is new if the input was low the clock before. This
   // flop has no reset so that it sees that low while the rest of the decoder is still held.
@@ -114,12 +124,21 @@
   assign frame_byte = armed_now && ring_in_frame;
   assign frame_close = armed && !ring_in_frame && (byte_count == 3'd4);
   assign answer = frame_byte && (byte_count == 3'd3) && command_read;
-  assign commit = frame_close && write_frame && captured;
+  assign write_close = frame_close && write_frame;
+  assign commit = write_close && captured;
   assign commit_now = commit && !freeze;
   assign release_now = buffer_valid && !freeze;
   assign write_go = commit_now || release_now;
   assign clear_go = pending_clear && !freeze;
 
+  // The head entry feeds the staging banks, which decode its address in the landing clock and the one after, so
+  // a write moves up from the second entry only into a head that is free in the next clock.
+  assign address_byte = frame_byte && (byte_count == 3'd2) && command_write && writable;
+  assign head_free = !buffer_valid && !second_valid && !move_load;
+  assign head_free_next = !(freeze && (commit || buffer_valid));
+  assign second_waits = second_valid || (second_captured && write_close) || (second_load && ring_in_frame);
+  assign move_closed = move_load && (second_valid || (second_captured && write_close));
+
   always_ff @(posedge ring_clk or negedge reset_n) begin
     if (!reset_n) begin
       armed <= 1'b0;
@@ -131,6 +150,10 @@
       capture_load <= 1'b0;
       captured <= 1'b0;
       buffer_valid <= 1'b0;
+      second_load <= 1'b0;
+      second_captured <= 1'b0;
+      second_valid <= 1'b0;
+      move_load <= 1'b0;
       write_lost <= 1'b0;
       write_apply <= 1'b0;
       clear_apply <= 1'b0;
@@ -159,8 +182,9 @@
         write_frame <= command_write && writable;
       end
 
-      // capture into the late-write buffer when it is free
-      capture_load <= frame_byte && (byte_count == 3'd2) && command_write && writable && !buffer_valid;
+      // capture into the head entry when both entries are free, else into the second entry
+      capture_load <= address_byte && head_free;
+      second_load <= address_byte && !head_free && !second_valid;
 
       if (frame_byte && (byte_count == 3'd3)) begin
         captured <= capture_load;
@@ -168,14 +192,25 @@
         captured <= 1'b0;
       end
 
-      // hold a write that arrives during the freeze
-      if (commit && freeze) begin
+      // A frame that stops after byte 2 clears the second entry's claim, as one that stops later does.
+      second_captured <= ring_in_frame && (second_load || second_captured);
+
+      // hold a write that arrives during the freeze, or that waits behind another
+      if ((commit && freeze) || move_closed) begin
         buffer_valid <= 1'b1;
       end else if (release_now) begin
         buffer_valid <= 1'b0;
       end
 
-      if (frame_close && write_frame && !captured) begin
+      if (move_load) begin
+        second_valid <= 1'b0;
+      end else if (second_captured && write_close) begin
+        second_valid <= 1'b1;
+      end
+
+      move_load <= second_waits && !move_load && head_free_next;
+
+      if (write_close && !captured && !second_captured) begin
         write_lost <= 1'b1;
       end
 
@@ -193,21 +228,38 @@
     end
   end
 
-  // late-write buffer
+  // late-write buffer, second entry
+  logic       second_clk;
+  logic [7:0] second_address;
+  logic [7:0] second_data;
+
+  sliven_clock_gate u_second_gate (
+    .clk(ring_clk),
+    .enable(second_load),
+    .test_enable(scan_en),
+    .gated_clk(second_clk)
+  );
+
+  always_ff @(posedge second_clk) begin
+    second_address <= ring_out_data;
+    second_data <= ring_in_data;
+  end
+
+  // late-write buffer, head entry
   logic       buffer_clk;
   logic [7:0] buffer_address;
   logic [7:0] buffer_data;
 
   sliven_clock_gate u_buffer_gate (
     .clk(ring_clk),
-    .enable(capture_load),
+    .enable(capture_load || move_load),
     .test_enable(scan_en),
     .gated_clk(buffer_clk)
   );
 
   always_ff @(posedge buffer_clk) begin
-    buffer_address <= ring_out_data;
-    buffer_data <= ring_in_data;
+    buffer_address <= move_load ? second_address : ring_out_data;
+    buffer_data <= move_load ? second_data : ring_in_data;
   end
 
   // staging registers
