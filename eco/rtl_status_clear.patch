--- a/rtl/sliven_ring.sv
+++ b/rtl/sliven_ring.sv
@@ -107,6 +107,10 @@
   logic       head_free_next;
   logic       second_waits;
   logic       move_closed;
+  logic       head_status;
+  logic       second_status;
+  logic       second_close;
+  logic       status_clear;
 
   // A frame that starts in the first clock out of reset is new if the input was low the clock before. This
   // flop has no reset so that it sees that low while the rest of the decoder is still held.
@@ -119,13 +123,14 @@
 
   assign armed_now = armed || !frame_previous;
 
-  // writable addresses, checked as byte 2 arrives
-  assign writable = (ring_in_data <= 8'h04) || (ring_in_data[7:6] == 2'b01) || (ring_in_data[7:6] == 2'b10);
+  // Writable addresses, checked as byte 2 arrives. A status frame is captured too, so that its address
+  // waits in an entry until the frame closes.
+  assign writable = (ring_in_data <= STATUS_ADDRESS) || (ring_in_data[7:6] == 2'b01) || (ring_in_data[7:6] == 2'b10);
   assign frame_byte = armed_now && ring_in_frame;
   assign frame_close = armed && !ring_in_frame && (byte_count == 3'd4);
   assign answer = frame_byte && (byte_count == 3'd3) && command_read;
   assign write_close = frame_close && write_frame;
-  assign commit = write_close && captured;
+  assign commit = write_close && captured && !head_status;
   assign commit_now = commit && !freeze;
   assign release_now = buffer_valid && !freeze;
   assign write_go = commit_now || release_now;
@@ -136,8 +141,8 @@
   assign address_byte = frame_byte && (byte_count == 3'd2) && command_write && writable;
   assign head_free = !buffer_valid && !second_valid && !move_load;
   assign head_free_next = !(freeze && (commit || buffer_valid));
-  assign second_waits = second_valid || (second_captured && write_close) || (second_load && ring_in_frame);
-  assign move_closed = move_load && (second_valid || (second_captured && write_close));
+  assign second_waits = second_valid || second_close || (second_load && ring_in_frame);
+  assign move_closed = move_load && (second_valid || second_close);
 
   always_ff @(posedge ring_clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -204,14 +209,17 @@
 
       if (move_load) begin
         second_valid <= 1'b0;
-      end else if (second_captured && write_close) begin
+      end else if (second_close) begin
         second_valid <= 1'b1;
       end
 
       move_load <= second_waits && !move_load && head_free_next;
 
+      // byte 3 of the closing frame is in the forwarding register
       if (write_close && !captured && !second_captured) begin
         write_lost <= 1'b1;
+      end else if (status_clear) begin
+        write_lost <= 1'b0;
       end
 
       write_apply <= write_go;
@@ -262,6 +270,14 @@
     buffer_data <= move_load ? second_data : ring_in_data;
   end
 
+  // An entry only ever holds a writable address, among which bits 7, 6, 2 and 0 pick out the status
+  // register. A status frame clears write_lost at its close and never keeps its entry.
+  assign head_status = !buffer_address[7] && !buffer_address[6] && buffer_address[2] && buffer_address[0];
+  assign second_status = !second_address[7] && !second_address[6] && second_address[2] && second_address[0];
+  assign second_close = write_close && second_captured && !second_status;
+  assign status_clear = write_close && ring_out_data[2] &&
+                        ((captured && head_status) || (second_captured && second_status));
+
   // staging registers
   sliven_ring_bank #(
     .WIDTH(33),
