`timescale 1ns / 10fs

module stomp_count_tb;

  `include "fabric_harness.svh"

  localparam int      SOURCE = 0;
  localparam int      EGRESS = 1;
  localparam realtime RECOVERY = 3us;     // over the 2 us recovery bound of a receive port
  localparam realtime SETTLE = 2us;       // last byte on the wire to the counters read
  localparam int      HEADER = 16;        // bytes parsed before a frame cuts through

  localparam int LENGTHS [12] = '{64, 65, 200, 257, 512, 513, 1000, 1025, 1518, 1521, 2041, 2048};
  localparam int PAUSES [5] = '{100, 150, 200, 250, 300};

  typedef enum int {GOOD, BAD, PAUSE_GOOD, PAUSE_BAD, CLOCK_STOP} case_t;

  // FAILURES BY KIND
  int count_failures;
  int double_counts;

  // LINE RECEIVE DRIVER
  // Port 0 sends one frame. A pause holds rxN_valid low for that many rx_clk cycles before
  // byte pause_at. A clock stop holds rx_clk0 low at the design's pin from the fall after the
  // byte before stop_at, and lets it go at a fall of the free clock, so no edge is cut short.
  task automatic line_send(logic [7:0] data [], bit error, int pause_at, int pause_cycles, int stop_at,
                           realtime stop_time);
    foreach (data[k]) begin
      if (k == pause_at) begin
        repeat (pause_cycles) begin
          @(posedge rx_clk[SOURCE]);
          rx_valid[SOURCE] <= #(DRIVE_DELAY) 1'b0;
          rx_start[SOURCE] <= #(DRIVE_DELAY) 1'b0;
        end
      end
      if (k == stop_at) begin
        @(negedge rx_clk[SOURCE]);
        force dut.rx_clk0 = 1'b0;
        #(stop_time);
        @(negedge rx_clk[SOURCE]);
        release dut.rx_clk0;
      end
      @(posedge rx_clk[SOURCE]);
      rx_data[SOURCE] <= #(DRIVE_DELAY) data[k];
      rx_valid[SOURCE] <= #(DRIVE_DELAY) 1'b1;
      rx_start[SOURCE] <= #(DRIVE_DELAY) k == 0;
      rx_end[SOURCE] <= #(DRIVE_DELAY) k == data.size() - 1;
      rx_error[SOURCE] <= #(DRIVE_DELAY) error && k == data.size() - 1;
    end
    @(posedge rx_clk[SOURCE]);
    rx_valid[SOURCE] <= #(DRIVE_DELAY) 1'b0;
    rx_start[SOURCE] <= #(DRIVE_DELAY) 1'b0;
    rx_end[SOURCE] <= #(DRIVE_DELAY) 1'b0;
    rx_error[SOURCE] <= #(DRIVE_DELAY) 1'b0;
  endtask

  // FRAME
  // STOMPS of the egress must rise by the number of frames that left it with txN_error, and
  // every other counter of STOMPS must stay. A frame that leaves whole matches the one sent. A
  // stomped frame is no longer than the one sent, and only its header is compared, since a cut
  // frame may end with bytes that were never received.
  int frames;
  int stomped;
  int whole;
  int stomps_total;
  int id;

  task automatic frame(case_t kind, int length, int at = 0, int cycles = 0, realtime stop_time = 0us);
    logic [7:0] data [];
    int         stomps_before [LINE_PORTS];
    int         stomps_after [LINE_PORTS];
    int         cut_before;
    int         cut_after;
    int         sent_before;
    int         frames_out;
    int         errors_out;
    int         rise;
    bit         bad_end;
    realtime    limit;
    string      name;

    id++;
    frames++;
    bad_end = kind == BAD || kind == PAUSE_BAD;
    name = $sformatf("frame %0d (%s, %0d bytes", id, kind.name(), length);
    if (kind == PAUSE_GOOD || kind == PAUSE_BAD)
      name = $sformatf("%s, %0d cycles at byte %0d)", name, cycles, at);
    else if (kind == CLOCK_STOP)
      name = $sformatf("%s, %0.1f us at byte %0d)", name, stop_time / 1us, at);
    else
      name = {name, ")"};

    fill_frame(data, id, length, station(EGRESS), station(SOURCE));
    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, STOMPS, stomps_before[n]);
    read_counter(EGRESS, CUT_THROUGH, cut_before);
    sent_before = sent[EGRESS].size();

    line_send(data, bad_end, kind == PAUSE_GOOD || kind == PAUSE_BAD ? at : -1, cycles,
              kind == CLOCK_STOP ? at : -1, stop_time);
    limit = $realtime + 5us;
    while (sent[EGRESS].size() == sent_before && $realtime < limit)
      @(posedge clk_core);
    #(kind == CLOCK_STOP ? RECOVERY : SETTLE);

    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, STOMPS, stomps_after[n]);
    read_counter(EGRESS, CUT_THROUGH, cut_after);
    frames_out = sent[EGRESS].size() - sent_before;
    errors_out = 0;
    for (int f = sent_before; f < sent[EGRESS].size(); f++) begin
      sent_t out;
      out = sent[EGRESS][f];
      if (out.error)
        errors_out++;
      if (out.data.size() > data.size())
        fail($sformatf("%s left tx%0d with %0d bytes", name, EGRESS, out.data.size()));
      else if (!out.error && difference(out, data) != "")
        fail($sformatf("%s left tx%0d with %s", name, EGRESS, difference(out, data)));
      for (int k = 0; k < HEADER && k + 1 < out.data.size(); k++) begin
        if (out.data[k] !== data[k]) begin
          fail($sformatf("%s left tx%0d with byte %0d 8'h%h, not 8'h%h", name, EGRESS, k, out.data[k], data[k]));
          break;
        end
      end
    end
    stomped += errors_out;
    rise = stomps_after[EGRESS] - stomps_before[EGRESS];
    stomps_total += rise;
    $display("%s: %0d left tx%0d, %0d with tx%0d_error, %0d bytes, STOMPS rose by %0d", name, frames_out, EGRESS,
             errors_out, EGRESS, frames_out > 0 ? sent[EGRESS][$].data.size() : 0, rise);

    // PINS
    if (frames_out != 1)
      fail($sformatf("%s: %0d frames left tx%0d", name, frames_out, EGRESS));
    else if (kind == GOOD && errors_out == 0 && sent[EGRESS][$].data.size() == length)
      whole++;
    else if (kind == GOOD)
      fail($sformatf("%s did not leave tx%0d whole", name, EGRESS));
    else if (kind != PAUSE_GOOD && errors_out == 0)
      fail($sformatf("%s left tx%0d without tx%0d_error", name, EGRESS, EGRESS));
    if (cut_after - cut_before != 1)
      fail($sformatf("%s: CUT_THROUGH of tx%0d went from %0d to %0d", name, EGRESS, cut_before, cut_after));

    // COUNTERS
    if (rise != errors_out) begin
      count_failures++;
      if (rise == 2 * errors_out && errors_out > 0)
        double_counts++;
      $display("STOMPS tx%0d: %s left with tx%0d_error %0d times, STOMPS rose by %0d", EGRESS, name, EGRESS,
               errors_out, rise);
      fail($sformatf("STOMPS of tx%0d rose by %0d for %0d frames with tx%0d_error", EGRESS, rise, errors_out,
                     EGRESS));
    end
    for (int n = 0; n < LINE_PORTS; n++) begin
      if (n != EGRESS && stomps_after[n] != stomps_before[n])
        fail($sformatf("%s: STOMPS of tx%0d went from %0d to %0d", name, n, stomps_before[n], stomps_after[n]));
    end
  endtask

  // TEST
  initial begin
    int byte_time;

    wait (clocks_go);
    core_reset();
    byte_time = int'($floor(2048.0 / (core_period / 1ns) + 0.5));
    if (byte_time != 273)
      reg_write(REG_BYTE_TIME, 32'(byte_time));
    // A run of bad frames would put port 0 into store-and-forward mode.
    reg_write(REG_SAF_LIMIT, 32'd0);
    place_station(EGRESS);
    $display("stomp-count settings: period_ns %0.3f, BYTE_TIME %0d, tx_clk %0.4f ns", core_period / 1ns, byte_time,
             tx_period / 1ns);

    frame(GOOD, 1518);
    frame(BAD, 1518);

    // CLOCK STOP
    // The stop falls on each byte of a word in the middle of the frame.
    foreach (LENGTHS[l]) begin
      for (int j = 0; j < 8; j++)
        frame(CLOCK_STOP, LENGTHS[l], LENGTHS[l] / 2 + j, 0, (2 + (l + j) % 3) * 1us);
      frame(GOOD, LENGTHS[l]);
    end

    // PAUSES
    foreach (LENGTHS[l]) begin
      foreach (PAUSES[p]) begin
        frame(PAUSE_BAD, LENGTHS[l], LENGTHS[l] / 2 + p, PAUSES[p]);
        frame(PAUSE_GOOD, LENGTHS[l], LENGTHS[l] / 2 + p, PAUSES[p]);
      end
      frame(PAUSE_BAD, LENGTHS[l], LENGTHS[l] / 2, 3);
      frame(BAD, LENGTHS[l]);
    end

    if (failures > 0)
      $error("%0d failures", failures);
    $display("stomp-count check: period_ns %0.3f, %0d frames, %0d stomped at tx%0d, %0d whole, STOMPS rose by %0d, %0d count failures, %0d doubled, %0d other failures, %s",
             core_period / 1ns, frames, stomped, EGRESS, whole, stomps_total, count_failures, double_counts,
             failures - count_failures, failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
