`timescale 1ns / 10fs

module receive_cut_tb;

  `include "fabric_harness.svh"

  localparam int      SOURCE = 0;
  localparam int      EGRESS = 1;
  localparam int      HOST = 3;
  localparam int      PORTS = 4;
  localparam realtime RECOVERY = 2.5us;   // release to the next frame, over the 2 us recovery bound
  localparam realtime SETTLE = 2us;       // last byte on the wire to the counters read
  localparam realtime WAIT_LIMIT = 30us;
  localparam int      GAP = 20;           // rx_clk cycles between following frames
  localparam int      TAIL = 8;           // bytes before and with a stomped end that may take any value

  localparam int      LENGTHS [2] = '{200, 1518};
  localparam int      FOLLOWING [3] = '{64, 257, 65};
  localparam realtime HOLDS [3] = '{0.5us, 1us, 2us};   // reset or clock stop, in turn

  typedef enum int {RX_RESET, CLOCK_STOP} cause_t;
  typedef enum int {UNICAST, FLOOD} reach_t;

  // FAILURES BY KIND
  int stomp_failures;
  int double_counts;
  int follow_failures;

  task automatic stomp_fail(string what);
    stomp_failures++;
    if (stomp_failures <= 20)
      $display("STOMP %s", what);
    fail(what);
  endtask

  task automatic follow_fail(string what);
    follow_failures++;
    if (follow_failures <= 20)
      $display("FOLLOW %s", what);
    fail(what);
  endtask

  // HOST MONITOR
  // host_out_tready is tied high, so every cycle with host_out_tvalid is a transfer. The outputs
  // are read at the falling edge of clk_core.
  sent_t      host_sent [$];
  logic [7:0] host_gathered [$];
  bit         host_open;
  realtime    host_first_time;

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      host_open = 1'b0;
    end else if ($isunknown(host_out_tvalid)) begin
      fail("host_out_tvalid unknown");
    end else if (host_out_tvalid) begin
      if ($isunknown({host_out_tkeep, host_out_tlast, host_out_tuser}))
        fail("host_out flags unknown");
      if (!host_open) begin
        host_open = 1'b1;
        host_gathered.delete();
        host_first_time = $realtime;
      end
      for (int b = 0; b < 4; b++) begin
        if (host_out_tkeep[b])
          host_gathered.push_back(host_out_tdata[8 * b +: 8]);
      end
      if (host_out_tuser && !host_out_tlast)
        fail("host_out_tuser without host_out_tlast");
      if (host_out_tlast) begin
        sent_t frame;
        frame.data = host_gathered;
        frame.error = host_out_tuser;
        frame.first = host_first_time;
        frame.last = $realtime;
        host_sent.push_back(frame);
        host_open = 1'b0;
      end
    end
  end

  function automatic int frames_at(int port);
    return port == HOST ? host_sent.size() : sent[port].size();
  endfunction

  function automatic sent_t frame_at(int port, int index);
    return port == HOST ? host_sent[index] : sent[port][index];
  endfunction

  function automatic string port_name(int port);
    return port == HOST ? "host" : $sformatf("tx%0d", port);
  endfunction

  // CUT FRAME DRIVER
  // Port 0 sends the frame whole and marks the byte at cut_at. A clock stop holds rx_clk0 low at
  // the design's pin from the fall before that byte, and lets it go at a fall of the free clock.
  event    cut_byte;
  realtime released;

  task automatic cut_send(logic [7:0] data [], cause_t cause, int cut_at, realtime hold);
    foreach (data[k]) begin
      if (cause == CLOCK_STOP && k == cut_at) begin
        @(negedge rx_clk[SOURCE]);
        force dut.rx_clk0 = 1'b0;
        #(hold);
        @(negedge rx_clk[SOURCE]);
        release dut.rx_clk0;
        released = $realtime;
      end
      @(posedge rx_clk[SOURCE]);
      rx_data[SOURCE] <= #(DRIVE_DELAY) data[k];
      rx_valid[SOURCE] <= #(DRIVE_DELAY) 1'b1;
      rx_start[SOURCE] <= #(DRIVE_DELAY) k == 0;
      rx_end[SOURCE] <= #(DRIVE_DELAY) k == data.size() - 1;
      rx_error[SOURCE] <= #(DRIVE_DELAY) 1'b0;
      if (k == cut_at)
        -> cut_byte;
    end
    @(posedge rx_clk[SOURCE]);
    rx_valid[SOURCE] <= #(DRIVE_DELAY) 1'b0;
    rx_start[SOURCE] <= #(DRIVE_DELAY) 1'b0;
    rx_end[SOURCE] <= #(DRIVE_DELAY) 1'b0;
  endtask

  // The write reaches the port some tens of ns after the marked byte.
  task automatic receive_reset(realtime hold);
    @(cut_byte);
    reg_write(REG_CONTROL, 32'h2);
    #(hold);
    reg_write(REG_CONTROL, 32'h0);
    released = write_answered;
  endtask

  // SET-UP
  // Every trial starts from a core reset, so that a trial that fails leaves nothing behind for the next.
  int byte_time;

  task automatic set_up();
    core_reset();
    if (byte_time != 273)
      reg_write(REG_BYTE_TIME, 32'(byte_time));
    reg_write(REG_SAF_LIMIT, 32'd0);
    place_station(EGRESS);
  endtask

  // TRIAL
  // One frame from port 0 is cut at byte cut_at and three frames follow once the port is up
  // again. Every destination must see the cut frame end with its error flag and then the three
  // frames whole and in order, and STOMPS of each destination must rise by one.
  int trials;
  int stomped;
  int whole;
  int stomps_total;
  int id;

  task automatic trial(cause_t cause, reach_t reach, int length, int cut_at, realtime hold);
    logic [7:0]       cut_data [];
    logic [7:0]       follow_data [3][];
    logic [47:0]      destination;
    bit [PORTS - 1:0] reaches;
    int               stomps_before [PORTS];
    int               stomps_after [PORTS];
    int               cut_before [LINE_PORTS];
    int               cut_after [LINE_PORTS];
    int               sent_before [PORTS];
    int               ids [4];
    realtime          limit;
    string            name;
    string            summary;

    set_up();
    trials++;
    name = $sformatf("trial %0d (%s, %s, %0d bytes, byte %0d, %0.1f us)", trials, cause.name(), reach.name(),
                     length, cut_at, hold / 1us);
    destination = reach == FLOOD ? 48'hffff_ffff_ffff : station(EGRESS);
    reaches = reach == FLOOD ? 4'b1110 : 4'b0010;

    id++;
    ids[0] = id;
    fill_frame(cut_data, id, length, destination, station(SOURCE));
    foreach (FOLLOWING[f]) begin
      id++;
      ids[f + 1] = id;
      fill_frame(follow_data[f], id, FOLLOWING[f], destination, station(SOURCE));
    end

    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, STOMPS, stomps_before[p]);
      sent_before[p] = frames_at(p);
    end
    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, CUT_THROUGH, cut_before[n]);

    // CUT
    fork
      cut_send(cut_data, cause, cut_at, hold);
      if (cause == RX_RESET)
        receive_reset(hold);
    join
    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, CUT_THROUGH, cut_after[n]);
    for (int n = 0; n < LINE_PORTS; n++) begin
      if (cut_after[n] - cut_before[n] != int'(reaches[n]))
        fail($sformatf("%s: CUT_THROUGH of tx%0d went from %0d to %0d over the cut frame", name, n, cut_before[n],
                       cut_after[n]));
    end
    if ($realtime < released + RECOVERY)
      #(released + RECOVERY - $realtime);

    // FOLLOWING FRAMES
    foreach (follow_data[f]) begin
      repeat (GAP) @(posedge rx_clk[SOURCE]);
      rx_send(SOURCE, follow_data[f]);
    end
    limit = $realtime + WAIT_LIMIT;
    for (int p = 0; p < PORTS; p++) begin
      while (reaches[p] && frames_at(p) - sent_before[p] < 4 && $realtime < limit)
        @(posedge clk_core);
    end
    #(SETTLE);
    for (int p = 0; p < PORTS; p++)
      read_counter(p, STOMPS, stomps_after[p]);

    // FRAMES OUT
    summary = "";
    for (int p = 0; p < PORTS; p++) begin
      int out;
      out = frames_at(p) - sent_before[p];
      if (!reaches[p]) begin
        if (out != 0)
          fail($sformatf("%s: %0d frames left %s", name, out, port_name(p)));
        continue;
      end
      if (out == 0) begin
        stomp_fail($sformatf("%s: the cut frame did not leave %s", name, port_name(p)));
      end else begin
        sent_t frame;
        frame = frame_at(p, sent_before[p]);
        if (!frame.error) begin
          stomp_fail($sformatf("%s: the cut frame left %s without an error end, %0d bytes", name, port_name(p),
                               frame.data.size()));
        end else if (frame.data.size() > length + TAIL - 1) begin
          stomp_fail($sformatf("%s: the cut frame left %s with %0d bytes", name, port_name(p), frame.data.size()));
        end else begin
          stomped++;
          for (int k = 0; k + TAIL < frame.data.size(); k++) begin
            if (frame.data[k] !== cut_data[k]) begin
              stomp_fail($sformatf("%s: the cut frame left %s with byte %0d 8'h%h, not 8'h%h", name, port_name(p),
                                   k, frame.data[k], cut_data[k]));
              break;
            end
          end
        end
        summary = $sformatf("%s, %s stomped after %0d bytes", summary, port_name(p), frame.data.size());
      end
      foreach (follow_data[f]) begin
        sent_t frame;
        if (out < f + 2) begin
          follow_fail($sformatf("%s: frame %0d (%0d bytes) did not leave %s", name, ids[f + 1], FOLLOWING[f],
                                port_name(p)));
          continue;
        end
        frame = frame_at(p, sent_before[p] + f + 1);
        if (frame.error)
          follow_fail($sformatf("%s: frame %0d (%0d bytes) left %s with an error end, %0d bytes", name, ids[f + 1],
                                FOLLOWING[f], port_name(p), frame.data.size()));
        else if (difference(frame, follow_data[f]) != "")
          follow_fail($sformatf("%s: frame %0d (%0d bytes) left %s with %s", name, ids[f + 1], FOLLOWING[f],
                                port_name(p), difference(frame, follow_data[f])));
        else
          whole++;
      end
      if (out > 4)
        follow_fail($sformatf("%s: %0d frames left %s, not 4", name, out, port_name(p)));
    end

    // COUNTERS
    for (int p = 0; p < PORTS; p++) begin
      int rise;
      rise = stomps_after[p] - stomps_before[p];
      stomps_total += rise;
      if (reaches[p])
        summary = $sformatf("%s, STOMPS of %s +%0d", summary, port_name(p), rise);
      if (reaches[p] && rise == 2)
        double_counts++;
      if (reaches[p] && rise != 1)
        stomp_fail($sformatf("%s: STOMPS of %s rose by %0d", name, port_name(p), rise));
      else if (!reaches[p] && rise != 0)
        fail($sformatf("%s: STOMPS of %s rose by %0d", name, port_name(p), rise));
    end
    $display("%s%s", name, summary);
  endtask

  // CLOSING LINE
  task automatic close();
    if (failures > 0)
      $error("%0d failures", failures);
    $display("receive-cut check: period_ns %0.3f, %0d trials, %0d cut copies stomped, %0d following copies whole, STOMPS rose by %0d, %0d stomp failures, %0d counted twice, %0d following-frame failures, %0d other failures, %s",
             core_period / 1ns, trials, stomped, whole, stomps_total, stomp_failures, double_counts, follow_failures,
             failures - stomp_failures - follow_failures, failures == 0 ? "passed" : "failed");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    fail("watchdog: the run did not end within 20 ms");
    close();
  end

  // TEST
  initial begin
    int run;

    wait (clocks_go);
    byte_time = int'($floor(2048.0 / (core_period / 1ns) + 0.5));
    $display("receive-cut settings: period_ns %0.3f, BYTE_TIME %0d, tx_clk %0.4f ns", core_period / 1ns, byte_time,
             tx_period / 1ns);

    // The cut falls just after the header, on each byte of a word in the middle, and near the end.
    for (int c = RX_RESET; c <= CLOCK_STOP; c++) begin
      for (int r = UNICAST; r <= FLOOD; r++) begin
        foreach (LENGTHS[l]) begin
          int positions [$];
          positions = '{48, LENGTHS[l] - 24};
          for (int j = 0; j < 8; j++)
            positions.insert(1 + j, LENGTHS[l] / 2 + j);
          foreach (positions[i]) begin
            trial(cause_t'(c), reach_t'(r), LENGTHS[l], positions[i], HOLDS[run % 3]);
            run++;
          end
        end
      end
    end

    close();
  end

endmodule
