`timescale 1ns / 10fs

module host_broadcast_tb;

  `include "fabric_harness.svh"

  localparam int          HOST = 3;
  localparam logic [47:0] BROADCAST = 48'hffff_ffff_ffff;
  localparam int          GAP = 20;

  // LINE GAP MONITOR
  // Counts the tx_clk cycles with txN_valid low before each start byte.
  int idle_cycles [LINE_PORTS];
  int short_gaps;

  for (genvar n = 0; n < LINE_PORTS; n++) begin : g_gap
    initial idle_cycles[n] = GAP;

    always @(negedge tx_clk) begin
      if (rst_core_n !== 1'b1 || tx_valid[n] !== 1'b1) begin
        idle_cycles[n]++;
      end else begin
        if (tx_start[n] === 1'b1 && idle_cycles[n] < GAP) begin
          short_gaps++;
          fail($sformatf("tx%0d: a frame started %0d cycles after the last one ended", n, idle_cycles[n]));
        end
        idle_cycles[n] = 0;
      end
    end
  end

  // STEP
  // A unicast frame cuts through from port 1 to port 0, and the host starts a broadcast at a
  // set time from the unicast's last byte at rx1.
  int  copies;
  int  copies_whole;
  int  copies_stomped;
  int  copies_wrong;
  int  broadcasts_stomped;
  int  port0_cut;
  real largest_skew;

  task automatic step(int number, int unicast_length, int broadcast_length, realtime lead);
    logic [7:0] unicast [];
    logic [7:0] broadcast [];
    int         sent_before [LINE_PORTS];
    int         cut_before;
    int         cut_after;
    int         stored_before;
    int         stored_after;
    int         expected [LINE_PORTS];
    realtime    limit;
    realtime    starts_at [LINE_PORTS];
    realtime    earliest;
    real        skew;
    bit         stomped;
    string      problem;

    fill_frame(unicast, 2 * number, unicast_length, station(0), station(1));
    fill_frame(broadcast, 2 * number + 1, broadcast_length, BROADCAST, station(HOST));
    for (int n = 0; n < LINE_PORTS; n++)
      sent_before[n] = sent[n].size();
    read_counter(0, CUT_THROUGH, cut_before);
    read_counter(0, STORED, stored_before);
    expected = '{2, 1, 1};

    fork
      rx_send(1, unicast);
      begin
        #(unicast_length * RX_PERIOD + lead);
        host_send(broadcast);
      end
    join

    limit = $realtime + broadcast_length * tx_period + 5us;
    while ($realtime < limit && (sent[0].size() - sent_before[0] < expected[0] ||
                                 sent[1].size() - sent_before[1] < expected[1] ||
                                 sent[2].size() - sent_before[2] < expected[2]))
      @(posedge clk_core);
    #2us;
    read_counter(0, CUT_THROUGH, cut_after);
    read_counter(0, STORED, stored_after);

    // Unicast
    if (sent[0].size() - sent_before[0] == 0) begin
      fail($sformatf("step %0d: the unicast never left tx0", number));
    end else begin
      problem = difference(sent[0][sent_before[0]], unicast);
      if (sent[0][sent_before[0]].error || problem != "")
        fail($sformatf("step %0d: the unicast left tx0 with %s%s", number, problem == "" ? "its bytes" : problem,
                       sent[0][sent_before[0]].error ? " and txN_error" : ""));
    end

    // Broadcast copies
    stomped = 1'b0;
    earliest = 0;
    for (int n = 0; n < LINE_PORTS; n++) begin
      int     frames_out;
      sent_t  copy;
      frames_out = sent[n].size() - sent_before[n];
      starts_at[n] = 0;
      copies++;
      if (frames_out != expected[n]) begin
        copies_wrong++;
        fail($sformatf("step %0d: tx%0d sent %0d frames, not %0d", number, n, frames_out, expected[n]));
        continue;
      end
      copy = sent[n][$];
      starts_at[n] = copy.first;
      if (n > 0 && (earliest == 0 || copy.first < earliest))
        earliest = copy.first;
      problem = difference(copy, broadcast);
      if (copy.error) begin
        copies_stomped++;
        stomped = 1'b1;
        $display("STOMPED tx%0d: broadcast %0d (%0d bytes) ended with txN_error after %0d bytes", n,
                 2 * number + 1, broadcast_length, copy.data.size());
        fail($sformatf("step %0d: the broadcast was stomped on tx%0d after %0d of %0d bytes", number, n,
                       copy.data.size(), broadcast_length));
      end else if (problem != "") begin
        copies_wrong++;
        $display("WRONG tx%0d: broadcast %0d left with %s, txN_error low", n, 2 * number + 1, problem);
        fail($sformatf("step %0d: the broadcast left tx%0d with %s", number, n, problem));
      end else begin
        copies_whole++;
      end
    end

    if (stomped)
      broadcasts_stomped++;

    // Start skew of port 0
    skew = 0;
    if (cut_after - cut_before == 2 && starts_at[0] != 0 && earliest != 0)
      skew = (starts_at[0] - earliest) / tx_period;
    if (skew > largest_skew)
      largest_skew = skew;
    if (cut_after - cut_before == 2)
      port0_cut++;
    $display("step %0d: unicast %0d bytes, broadcast %0d bytes at %0.0f ns from the unicast's end, tx0 starts it %0.1f byte times after tx1 and tx2, tx0 CUT_THROUGH +%0d STORED +%0d",
             number, unicast_length, broadcast_length, lead / 1ns, skew, cut_after - cut_before,
             stored_after - stored_before);
  endtask

  // TEST
  initial begin
    int          byte_time;
    int          steps;
    int          unicast_length;
    real         first_ns;
    real         step_ns;
    int          stomps_before [LINE_PORTS];
    int          stomps_after [LINE_PORTS];
    int          stomps_rise;
    logic [31:0] value;

    if (!$value$plusargs("byte_time=%d", byte_time)) begin
      $display("FAIL no BYTE_TIME: the run gives +byte_time");
      $finish;
    end
    if (!$value$plusargs("steps=%d", steps))
      steps = 60;
    if (!$value$plusargs("first_ns=%f", first_ns))
      first_ns = -40.0;
    if (!$value$plusargs("unicast=%d", unicast_length))
      unicast_length = 136;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 8.0;

    wait (clocks_go);
    core_reset();
    reg_write(REG_BYTE_TIME, 32'(byte_time));
    reg_read(REG_BYTE_TIME, value);
    $display("host-broadcast settings: period_ns %0.3f, tx_clk %0.4f ns, BYTE_TIME %0d, unicast %0d bytes, %0d steps of %0.1f ns from %0.1f ns",
             core_period / 1ns, tx_period / 1ns, value[8:0], unicast_length, steps, step_ns, first_ns);
    for (int n = 0; n < LINE_PORTS; n++)
      place_station(n);
    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, STOMPS, stomps_before[n]);

    // Sweep
    // The unicast is a whole number of words by default. Its last word is then full, so tx0 can
    // still be sending it, or be in the gap after it, longest after the broadcast's grant.
    for (int number = 0; number < steps; number++)
      step(number, unicast_length, 400 + (number * 379) % 1101, (first_ns + number * step_ns) * 1ns);

    stomps_rise = 0;
    for (int n = 0; n < LINE_PORTS; n++) begin
      read_counter(n, STOMPS, stomps_after[n]);
      stomps_rise += stomps_after[n] - stomps_before[n];
      if (stomps_after[n] != stomps_before[n])
        fail($sformatf("STOMPS of tx%0d went from %0d to %0d", n, stomps_before[n], stomps_after[n]));
    end
    if (failures > 0)
      $error("%0d failures", failures);
    $display("host-broadcast check: period_ns %0.3f, BYTE_TIME %0d, %0d broadcasts, %0d with a stomped copy, %0d copies, %0d whole, %0d stomped, %0d wrong, STOMPS +%0d, %0d short gaps, %0d cut through to tx0, largest skew %0.1f byte times, %0d failures, %s",
             core_period / 1ns, byte_time, steps, broadcasts_stomped, copies, copies_whole, copies_stomped,
             copies_wrong, stomps_rise, short_gaps, port0_cut, largest_skew, failures,
             failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
