--- a/tb/swf_model_pkg.sv
+++ b/tb/swf_model_pkg.sv
@@ -50,6 +50,11 @@
                                          "STORED", "STOMPS", "DISCARDS", "RULE_BREAKS",
                                          "CUT_THROUGH+STORED"};
 
+  // TRANSMIT RESET
+  // tx_clk edges after the one that first samples a transmit reset request
+  localparam int TX_LAST_START_EDGE = 1;   // latest edge at which a frame may start
+  localparam int TX_STOMP_EDGE = 2;        // an open frame ends with end and error
+
   // FAILURE REPORTING
   int unsigned fail_count = 0;
   bit verbose = 0;
--- a/tb/swf_tb.sv
+++ b/tb/swf_tb.sv
@@ -1093,93 +1093,165 @@
   endfunction
 
   // TRANSMIT RESET WATCH
-  // The first tx_clk edge at which the request is known is the sampling edge. A frame may
-  // still start there, but not in edges 1 to 3 after it. A frame open at that edge, or started
-  // at it, sends at most two more of its bytes and is then stomped, by edge 3. If its last byte
-  // is one of those two it ends without error, and the scoreboard holds it to its full length.
-  // The outputs launched at an edge are read at the falling edge after it.
+  // Edges count from the sampling edge, the first tx_clk edge that takes the request. A frame
+  // may start up to edge TX_LAST_START_EDGE. A frame still open at TX_STOMP_EDGE is stomped
+  // there, whatever set the request, and valid stays low after it. A frame whose last byte
+  // leaves before ends normally and is held to its full length by the scoreboard. The outputs
+  // launched at an edge are read at the falling edge after it.
+  // A register write is known to have set the request only once it is answered. There the
+  // first stomp gives the sampling edge, which must lie between the watch's start and the
+  // answer, so every edge is recorded first and judged at the end.
+  typedef enum {REGISTER_REQUEST, CORE_RESET, CLOCK_RETURN} tx_request_t;
+
+  typedef struct packed {
+    bit valid;
+    bit start;
+    bit ending;
+    bit error;
+  } tx_outputs_t;
+
   bit tx_request_known = 0;         // the request has certainly reached the transmit domain
   bit tx_watching = 0;
   int tx_watches = 0;
   int tx_watch_stomps = 0;          // open frames the last watch saw stomped
+  int watched_stomps = 0;           // over all watches
   realtime tx_sampling_edge;        // of the last watch
-  int stomp_edge_count [4] = '{0, 0, 0, 0};   // up to the sampling edge, edge 1, 2, 3 after it
-  int sampling_edge_starts = 0;     // frames that started at the sampling edge
+  int late_starts [TX_LAST_START_EDGE + 1];   // frames started at the sampling edge and after it
   int whole_in_reset = 0;           // frames whose last byte left after the sampling edge
 
-  task automatic watch_tx_reset(input string what);
-    bit open [3];
-    bit done [3];
-    int sent [3];
-    int counted;
+  function automatic tx_outputs_t [2:0] tx_outputs_now();
+    tx_outputs_t [2:0] outputs;
     for (int n = 0; n < 3; n++) begin
-      open[n] = tx_valid[n] === 1'b1 && tx_end[n] !== 1'b1;
-      done[n] = 0;
-      sent[n] = 0;
+      outputs[n] = {tx_valid[n] === 1'b1, tx_start[n] === 1'b1, tx_end[n] === 1'b1,
+                    tx_error[n] === 1'b1};
+    end
+    return outputs;
+  endfunction
+
+  // Edge of the first stomp on port n, -1 without one.
+  function automatic int first_stomp(int n, bit open, tx_outputs_t [2:0] record [$]);
+    foreach (record[index]) begin
+      tx_outputs_t now;
+      now = record[index][n];
+      if (!now.valid) continue;
+      if (now.start) open = 1;
+      if (open && now.ending && now.error) return index;
+      if (now.ending) open = 0;
     end
+    return -1;
+  endfunction
 
-    // edge -1 until the request is known, then 0 for the sampling edge
-    counted = -1;
-    while (counted < 3) begin
-      bit known;
-      realtime rising;
+  task automatic watch_tx_reset(input string what, input tx_request_t request);
+    bit open_before [3];
+    tx_outputs_t [2:0] record [$];      // port n at [n]
+    tx_outputs_t [2:0] outputs;
+    realtime rising [$];
+    int known_at;
+    int last;
+    int sampling;
+
+    outputs = tx_outputs_now();
+    for (int n = 0; n < 3; n++) open_before[n] = outputs[n].valid && !outputs[n].ending;
+
+    // record to one edge past the stomp edge
+    known_at = -1;
+    last = 0;
+    for (int index = 0; known_at < 0 || index <= last; index++) begin
       @(posedge tx_clk);
-      rising = $realtime;
-      known = tx_request_known;
-      @(negedge tx_clk);
-      if (known) begin
-        counted++;
-        if (counted == 0) tx_sampling_edge = rising;
+      rising.push_back($realtime);
+      if (known_at < 0 && tx_request_known) begin
+        known_at = index;
+        last = index + TX_STOMP_EDGE + 1;
       end
+      @(negedge tx_clk);
+      record.push_back(tx_outputs_now());
+    end
+
+    // sampling edge
+    sampling = known_at;
+    if (request == REGISTER_REQUEST) begin
+      int stomp_at;
+      stomp_at = -1;
       for (int n = 0; n < 3; n++) begin
-        if (tx_valid[n] !== 1'b1) continue;
-        if (tx_start[n] === 1'b1) begin
-          if (counted > 0) begin
+        int found;
+        found = first_stomp(n, open_before[n], record);
+        if (found >= 0 && (stomp_at < 0 || found < stomp_at)) stomp_at = found;
+      end
+      if (stomp_at >= 0) begin
+        sampling = stomp_at - TX_STOMP_EDGE;
+        if (sampling < 0 || sampling > known_at) begin
+          fail($sformatf("first stomp at edge %0d of the watch, sampled outside 0 to %0d (%s)",
+                         stomp_at, known_at, what));
+          sampling = known_at;
+        end
+      end
+    end
+    tx_sampling_edge = rising[sampling];
+
+    // each port against the sampling edge
+    for (int n = 0; n < 3; n++) begin
+      bit open;
+      int sent;
+      open = open_before[n];
+      sent = 0;
+      foreach (record[index]) begin
+        tx_outputs_t now;
+        int after;
+        now = record[index][n];
+        after = index - sampling;
+        if (!now.valid) continue;
+        if (after > TX_STOMP_EDGE) begin
+          fail($sformatf("tx%0d: valid at edge %0d after the sampling edge (%s)", n, after, what));
+        end
+        if (now.start) begin
+          if (after > TX_LAST_START_EDGE) begin
             fail($sformatf("tx%0d: frame starts at edge %0d after the sampling edge (%s)", n,
-                           counted, what));
+                           after, what));
+          end else if (after >= 0) begin
+            late_starts[after]++;
           end
-          if (counted == 0) sampling_edge_starts++;
-          open[n] = 1;
-          done[n] = 0;
-          sent[n] = 0;
-        end
-        if (!open[n] || done[n]) continue;
-        if (tx_end[n] === 1'b1 && tx_error[n] === 1'b1) begin
-          done[n] = 1;
+          open = 1;
+          sent = 0;
+        end
+        if (!open) continue;
+        if (now.ending && now.error) begin
+          open = 0;
           tx_watch_stomps++;
-          stomp_edge_count[counted < 0 ? 0 : counted]++;
+          if (after != TX_STOMP_EDGE) begin
+            fail($sformatf("tx%0d: stomp at edge %0d after the sampling edge, not %0d (%s)", n,
+                           after, TX_STOMP_EDGE, what));
+          end
           continue;
         end
-        if (tx_end[n] === 1'b1) done[n] = 1;
-        if (counted < 0) continue;
-        sent[n]++;
-        if (sent[n] > 2) begin
+        if (now.ending) open = 0;
+        if (after < 0) continue;
+        sent++;
+        if (sent > TX_STOMP_EDGE) begin
           fail($sformatf("tx%0d: byte %0d from the sampling edge at edge %0d, no stomp (%s)", n,
-                         sent[n], counted, what));
-        end else if (done[n]) begin
+                         sent, after, what));
+        end else if (!open) begin
           whole_in_reset++;
         end
       end
-    end
-
-    for (int n = 0; n < 3; n++) begin
-      if (open[n] && !done[n]) begin
-        fail($sformatf("tx%0d: open frame not stomped by edge 3 after the sampling edge (%s)", n,
-                       what));
+      if (open) begin
+        fail($sformatf("tx%0d: open frame not stomped at edge %0d after the sampling edge (%s)", n,
+                       TX_STOMP_EDGE, what));
       end
     end
+
+    watched_stomps += tx_watch_stomps;
     tx_request_known = 0;
     tx_watching = 0;
     tx_watches++;
   endtask
 
-  task automatic start_tx_watch(input string what, input bit known_now);
+  task automatic start_tx_watch(input string what, input tx_request_t request);
     if (!monitors_on || test_clocks || tx_watching) return;
     tx_watching = 1;
     tx_watch_stomps = 0;
-    tx_request_known = known_now;
+    tx_request_known = request != REGISTER_REQUEST;
     fork
-      watch_tx_reset(what);
+      watch_tx_reset(what, request);
     join_none
   endtask
 
@@ -1191,7 +1263,7 @@
   task automatic pulse_core_reset(input realtime length, input bit quiet = 0);
     if (!quiet) phase($sformatf("rst_core_n low for %0.1f ns", length));
     rst_core_n = 0;
-    start_tx_watch("rst_core_n", 1);
+    start_tx_watch("rst_core_n", CORE_RESET);
     host_abort = 1;
     host_sink_abort = 1;
     sb.core_reset($realtime + length + 600.0);
@@ -2797,7 +2869,7 @@
         for (int e = 0; e < 3; e++) sb.disturb_egress(e, 0);
 
         // the request is set once the write is answered
-        start_tx_watch("TX_RESET", 0);
+        start_tx_watch("TX_RESET", REGISTER_REQUEST);
         reg_write(REG_CONTROL, 32'h10);
         tx_request_known = 1;
         #(300.0);
@@ -2808,7 +2880,9 @@
         end
       end
       1: begin
+        // Off the edge, so that every simulator takes the request at the next edge.
         drop_queued();
+        #(DRIVE_DELAY);
         pulse_core_reset(8 * core_period);
         access_first_cycle(REG_SAF_LIMIT, 32'h4);
       end
@@ -2818,7 +2892,7 @@
         #(1000.0);
         back = $realtime;
         tx_run = 1;
-        start_tx_watch("tx_clk returned", 1);
+        start_tx_watch("tx_clk returned", CLOCK_RETURN);
         for (int e = 0; e < 3; e++) begin
           sb.egress_unsafe_until[e] = 0;
           sb.disturb_egress(e, back + 2000.0);
@@ -2829,8 +2903,8 @@
     if (tx_watch_stomps == 0) fail($sformatf("transmit reset at byte 200 (%0d): no stomp seen", how));
     #(200.0);
     if (how == 2 && !(tx_sampling_edge > back && tx_sampling_edge < back + tx_period &&
-                      last_out_end[1] > tx_sampling_edge &&
-                      last_out_end[1] < tx_sampling_edge + 3.5 * tx_period)) begin
+                      last_out_end[1] > tx_sampling_edge + (TX_STOMP_EDGE - 0.5) * tx_period &&
+                      last_out_end[1] < tx_sampling_edge + (TX_STOMP_EDGE + 0.5) * tx_period)) begin
       fail($sformatf("tx1 stomp after the clock returned came at %0.1f ns, sampling edge %0.1f ns",
                      last_out_end[1], tx_sampling_edge));
     end
@@ -2840,11 +2914,11 @@
                      last_out_length[1], last_out_error[1]));
     end
 
-    // Byte 200 is counted one edge after its launch, so byte 201 may leave before the request.
-    // Two more bytes and the stomp follow at most.
-    if (how != 0 && last_out_length[1] > 204) begin
-      fail($sformatf("transmit reset (%0d): stomp after %0d bytes, more than two after the request",
-                     how, last_out_length[1]));
+    // Byte 200 is counted one edge after its launch, so byte 201 leaves before the request. A
+    // byte at each edge before the stomp edge follows, then the stomp.
+    if (how != 0 && last_out_length[1] != 201 + TX_STOMP_EDGE + 1) begin
+      fail($sformatf("transmit reset (%0d): %0d bytes with the stomp, expected %0d", how,
+                     last_out_length[1], 201 + TX_STOMP_EDGE + 1));
     end
   endtask
 
@@ -2859,8 +2933,7 @@
     steps = 24;
     stomps = 0;
     near = '{0.005, 0.05, tx_period - 0.05, tx_period - 0.005};
-    stomp_edge_count = '{0, 0, 0, 0};
-    sampling_edge_starts = 0;
+    late_starts = '{default: 0};
     whole_in_reset = 0;
     for (int k = 0; k < steps; k++) begin
       swf_frame wide;
@@ -2890,12 +2963,17 @@
       #(1000.0);
     end
     $display("resets: %0d frames stomped over %0d phases of tx_clk", stomps, steps);
-    $display("resets: stomps %0d up to the sampling edge, %0d at edge 1, %0d at edge 2, %0d at edge 3",
-             stomp_edge_count[0], stomp_edge_count[1], stomp_edge_count[2], stomp_edge_count[3]);
-    $display("resets: %0d frames started at the sampling edge, %0d ended whole after it",
-             sampling_edge_starts, whole_in_reset);
+    for (int after = 0; after <= TX_LAST_START_EDGE; after++) begin
+      $display("resets: %0d frames started at edge %0d after the sampling edge", late_starts[after],
+               after);
+    end
+    $display("resets: %0d frames ended whole after the sampling edge", whole_in_reset);
     if (stomps < 2 * steps) fail($sformatf("resets: %0d stomps over %0d phases, expected at least %0d",
                                            stomps, steps, 2 * steps));
+    if (late_starts[TX_LAST_START_EDGE] == 0) begin
+      fail($sformatf("resets: no frame started at edge %0d, so the sweep missed the hold-off",
+                     TX_LAST_START_EDGE));
+    end
   endtask
 
   task automatic wait_open(input int port, input int count, input realtime limit,
@@ -3061,7 +3139,7 @@
       sb.egress_down[e] = 1;
       sb.disturb_egress(e, 0);
     end
-    start_tx_watch("TX_RESET in traffic", 0);
+    start_tx_watch("TX_RESET in traffic", REGISTER_REQUEST);
     reg_write(REG_CONTROL, 32'h10);
     tx_request_known = 1;
     reg_expect(REG_STATE, 32'h100, 32'h100, "transmit port in reset");
@@ -3258,7 +3336,7 @@
         tx_run = 1;
 
         // a stop shorter than the monitor's 16 core cycles and its synchronizer may pass unseen
-        if (hold > 16 * core_period + 40.0) start_tx_watch("tx_clk returned", 1);
+        if (hold > 16 * core_period + 40.0) start_tx_watch("tx_clk returned", CLOCK_RETURN);
         tx_recovery_from = back;
         tx_recovery_armed = 1;
         for (int e = 0; e < 3; e++) begin
@@ -3293,6 +3371,7 @@
 
     losses = sb.losses;
     for (int k = 0; k < 20; k++) losses += probes_lost(k, stop_edge[k]);
+    $display("clock_stop: %0d frames stomped after a tx_clk return", watched_stomps);
     $display("clock_stop: %0d frames ended whole after the sampling edge of a tx_clk return",
              whole_in_reset);
     $display("clock_stop: 20 stops, %0d losses, worst recovery %0.1f ns", losses, worst);
