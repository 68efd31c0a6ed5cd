--- a/rtl/swf_cfg.sv
+++ b/rtl/swf_cfg.sv
@@ -165,14 +165,17 @@
 
   // REQUEST LINES
   // The core samples these lines on its own edges, so they never clear
-  // asynchronously. The reset is taken through one flop and clears them on the
-  // second edge after cfg_rst_n asserts.
+  // asynchronously. The reset is taken through two flops, since cfg_rst_n falls
+  // at any time and the first flop can go metastable, and clears them on the
+  // third edge after cfg_rst_n asserts.
+  logic reset_request;
   logic reset_seen;
   logic request_start;
   logic request_end;
 
   always_ff @(posedge cfg_clock) begin
-    reset_seen <= !cfg_rst_n;
+    reset_request <= !cfg_rst_n;
+    reset_seen <= reset_request;
   end
 
   assign request_start = (phase == ACCEPT_WRITE && !write_local) || (phase == ACCEPT_READ && !read_local);
--- a/rtl/swf_tx_port.sv
+++ b/rtl/swf_tx_port.sv
@@ -30,16 +30,21 @@
 
   // PORT RESET
   // The synchronizer runs on the free clock so that it releases whatever the gate does. It
-  // asserts at once, at any point of the clock period. Two more stages on the free clock pass
-  // the request on just after an edge, and every flop of this domain is reset from them: the
-  // buffer's read side and the byte index by their clear pins, the output stage synchronously
-  // at the next edge. An assertion can then no longer clear the buffer in the setup window of
-  // an edge at which the output stage still samples it, so all output flops decide on the same
-  // values and an open frame always ends with both end and error. The first stage already
-  // holds off a frame start, so that no word left over from before the request starts a frame
-  // in the edge before the reset acts.
+  // asserts at once, at any point of the clock period. Three more stages on the free clock pass
+  // the request on just after an edge, and every flop of this domain is reset from the last of
+  // them: the buffer's read side and the byte index by their clear pins, the output stage
+  // synchronously at the next edge. An assertion can then no longer clear the buffer in the
+  // setup window of an edge at which the output stage still samples it, so all output flops
+  // decide on the same values and an open frame always ends with both end and error. The
+  // first stage samples a signal that falls at any time and feeds nothing but the second. The
+  // second stage, resolved, hides the buffer from the unpacker one edge before the third resets
+  // the domain. No word left over from before the request then starts a frame in the edge
+  // before the reset acts, and an open frame is stomped at that edge. A core reset or a lost
+  // clock clears the write side at once, and its zero pointer reaches the read side after the
+  // second edge, ahead of the read side's own clear, so the buffer must not be read from then
+  // on. On release the hold-off ends one edge before the domain reset.
   logic       tx_rst_n;
-  logic [1:0] request_stages;
+  logic [2:0] request_stages;
   logic       domain_rst_n;
 
   swf_reset_sync u_reset_sync (
@@ -50,10 +55,10 @@
   );
 
   always_ff @(posedge tx_clock_free) begin
-    request_stages <= {request_stages[0], tx_rst_n};
+    request_stages <= {request_stages[1:0], tx_rst_n};
   end
 
-  assign domain_rst_n = request_stages[1] | scan_mode;
+  assign domain_rst_n = request_stages[2] | scan_mode;
 
   // CROSSING BUFFER
   logic       head_valid;
@@ -88,6 +93,7 @@
   logic [4:0] gap_count;
   logic [2:0] byte_index;
   logic [7:0] head_byte;
+  logic       head_usable;
   logic       byte_available;
   logic       start_now;
   logic       send_now;
@@ -99,12 +105,12 @@
   // The rest of a stomped frame arrives without a first flag and is dropped outside a
   // frame. A first word at a word boundary of an open frame means the rest of that frame is
   // gone, and the open frame is stomped.
-  assign byte_available = head_valid & ~(head.first & (byte_index == 3'd0));
-  assign start_now      = ~frame_open & head_valid & head.first & (gap_count == GAP_CYCLES) &
-                          request_stages[0];
+  assign head_usable    = head_valid & request_stages[1];
+  assign byte_available = head_usable & ~(head.first & (byte_index == 3'd0));
+  assign start_now      = ~frame_open & head_usable & head.first & (gap_count == GAP_CYCLES);
   assign send_now       = start_now | (frame_open & byte_available);
   assign stomp_now      = frame_open & ~byte_available;
-  assign stray_word     = ~frame_open & head_valid & ~head.first;
+  assign stray_word     = ~frame_open & head_usable & ~head.first;
   assign head_byte      = head.data[8*byte_index +: 8];
   assign last_byte      = head.last & (byte_index == head.count);
   assign word_end       = last_byte | (byte_index == 3'd7);
@@ -119,11 +125,10 @@
   end
 
   // OUTPUT STAGE
-  // This stage is reset synchronously. A frame that is open when the reset arrives gets one
-  // byte with end and error at the next edge, since an asynchronous clear would cut the
-  // frame with no end. The buffer was cleared just after the edge before, so the stage reads
-  // settled values. The gap count restarts in reset, so the 20 cycles also follow a reset
-  // stomp.
+  // This stage is reset synchronously, since an asynchronous clear would cut an open frame
+  // with no end. A transmit reset hides the buffer one edge before it acts, so an open frame
+  // is stomped as an underrun at that edge, and the reset branch ends a frame only if one is
+  // still open. The gap count restarts in reset, so the 20 cycles also follow a reset stomp.
   always_ff @(posedge tx_clock) begin
     if (!domain_rst_n) begin
       tx_valid   <= frame_open;
