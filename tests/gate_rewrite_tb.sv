`timescale 1ns / 10fs

module gate_rewrite_tb;

  `include "fabric_harness.svh"

  localparam int SOURCE = 0;
  localparam int EGRESS = 1;
  localparam int LENGTH = 1522;
  localparam int OLD_MAX_FRAME = 1000;
  localparam int ENTRIES = 3;

  // GATE LIST OF EGRESS 1
  // Entry 0 leaves room for a cut-through frame of MAX_FRAME = 1,522 bytes by the threshold of
  // BYTE_TIME 273 (1,685 cycles) but not by that of 307 (1,893). Entry 2 fits a stored frame at
  // either setting.
  int interval [ENTRIES] = '{1800, 200, 2400};
  bit gate_open [ENTRIES] = '{1'b1, 1'b0, 1'b1};
  int cycle_length;

  function automatic int gate_cycles(int bytes, int byte_time);
    return ((bytes + 42) * (byte_time + 1) + 255) / 256 + 11;
  endfunction

  // A cycle_start edge starts the list within the restart bound. After an ENABLE write the
  // scheduler loads entry 0 at the edge after ENABLE lands in the egress's register. The landing
  // is read from the design, because the interface note ties it to no edge of the AXI handshake.
  // Each edge of a window is taken at the bound that favours the design.
  localparam int ENABLE_BOUND = 1;   // core cycles from the landing to entry 0

  realtime list_earliest;
  realtime list_latest;
  realtime enable_landed;

  always @(dut.gate_enable[EGRESS])
    if (dut.gate_enable[EGRESS] === 1'b1)
      enable_landed = $realtime;

  // Entry of the list at a time, and the bounds of that entry's window.
  function automatic int entry_at(realtime t, output realtime opens, output realtime closes);
    realtime offset;
    int      lap;
    int      position;
    offset = t - list_earliest;
    lap = int'($floor(offset / (cycle_length * core_period)));
    position = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      realtime start;
      start = list_earliest + (lap * cycle_length + position) * core_period;
      if (t < start + interval[e] * core_period + (list_latest - list_earliest) || e == ENTRIES - 1) begin
        opens = start;
        closes = list_latest + (lap * cycle_length + position + interval[e]) * core_period;
        return e;
      end
      position += interval[e];
    end
    return ENTRIES - 1;
  endfunction

  // LAST BYTE IN
  realtime rx_last_byte [LINE_PORTS];

  for (genvar n = 0; n < LINE_PORTS; n++) begin : g_last_byte
    always @(posedge rx_clk[n])
      if (rx_valid[n] && rx_end[n])
        rx_last_byte[n] = $realtime;
  end

`ifdef LANDING
  // LANDING
  // The design's own view: the edge at which the written value lands in its register, and the
  // edge at which the arbiter's answer to the frame's request is registered. Every frame decided
  // after the landing edge is judged, byte 15 before the write's answer included.
  realtime landed;
  realtime decided;

  always @(dut.byte_time or dut.max_frame)
    landed = $realtime;

  always @(posedge clk_core)
    if (dut.g_parser[SOURCE].u_parser.response_valid === 1'b1)
      decided = $realtime - core_period;
`endif

  // TRIAL
  // From a core reset, a 1,522-byte frame from port 0 to port 1 reaches its byte 15 a chosen
  // number of core cycles after the answer to a write of BYTE_TIME = 307 (or of MAX_FRAME = 1,522
  // over 1,000 with BYTE_TIME already 307), so its check is made after the write reached the core.
  // In the enable case GATE_CONTROL.ENABLE of egress 1 is written straight after, and the offset
  // counts from that second answer, when the list has started. In the running case the list was started by a cycle_start edge about 60
  // cycles before, and the write's start moves by a core cycle from trial to trial, so that it
  // meets every phase of the threshold passes. The frame must leave whole, inside one window
  // open to its class, and with at least F(b + 42) + 11 cycles of that window left at the point
  // where it could first have been granted: byte 15 for a frame that cut through, its last byte
  // in for a stored one. F takes the new setting, and b is MAX_FRAME for a cut-through frame and
  // the frame's own length for a stored one. In a last trial of each case the write is answered
  // 20 cycles into entry 2 of the running list and byte 15 comes 64 cycles after that, so the
  // check falls after the bound within which checks must pass again, and the frame must cut
  // through. A design that holds its checks too long, or never grants, cannot pass.
  localparam int RESTART_BOUND = 9;

  realtime write_to_answer [string];   // from the write's start, per case, from a probe
  int      trials;
  int      unjudged;
  int      cut_frames;
  int      stored_frames;

  task automatic trial(string what, string how, int shift, int offset, bit probe = 1'b0, bit recovered = 1'b0);
    logic [7:0] data [];
    string      name;
    realtime    writes_start;
    realtime    answered;
    realtime    restart;
    realtime    frame_due;
    realtime    limit;
    realtime    opens;
    realtime    closes;
    realtime    reference;
    realtime    offset_from;
    int         entry;
    int         waits;
    bit         judged;
    int         threshold;
    int         left;
    int         sent_before;
    int         cut_before;
    int         cut_after;
    bit         cut;
    string      problem;

    name = recovered ? $sformatf("%s %s in entry 2, byte 15 at %0d", what, how, offset)
                   : $sformatf("%s %s, shift %0d, byte 15 at %0d", what, how, shift, offset);
    core_reset(shift % 2);
    place_station(EGRESS);
    reg_write(REG_SAF_LIMIT, 32'd0);
    for (int e = 0; e < ENTRIES; e++)
      reg_write(REG_GATE_ENTRY + 12'(64 * EGRESS + 4 * e), {6'd0, 1'b0, gate_open[e], 4'd0, 20'(interval[e])});
    if (what == "MAX_FRAME") begin
      reg_write(REG_BYTE_TIME, 32'd307);
      reg_write(REG_MAX_FRAME, {5'd0, 11'(OLD_MAX_FRAME), 5'd0, 11'(OLD_MAX_FRAME)});
    end
    read_counter(EGRESS, CUT_THROUGH, cut_before);
    sent_before = sent[EGRESS].size();
    fill_frame(data, trials, LENGTH, station(EGRESS), station(SOURCE));

    if (how == "running") begin
      reg_write(REG_GATE_CONTROL + 12'(4 * EGRESS), {19'd0, 5'(ENTRIES), 7'd0, 1'b1});
      repeat (40) @(posedge clk_cfg);
      #(DRIVE_DELAY);
      cycle_start = 1'b1;
      restart = $realtime;
      list_earliest = restart;
      list_latest = restart + RESTART_BOUND * core_period;
    end

    // The writes start 20 clk_cfg cycles on, and the frame is started ahead of them to meet its
    // offset.
    @(posedge clk_cfg);
    waits = 20 + shift / 2;
    if (recovered)
      waits = int'($ceil((list_latest + (interval[0] + interval[1] + 20) * core_period - write_to_answer[{what, how}]
                          - $realtime) / (2 * core_period)));
    writes_start = $realtime + waits * 2 * core_period;
    fork
      begin
        repeat (waits) @(posedge clk_cfg);
        cycle_start = 1'b0;
        if (what == "MAX_FRAME")
          reg_write(REG_MAX_FRAME, {5'd0, 11'(LENGTH), 5'd0, 11'(LENGTH)});
        else
          reg_write(REG_BYTE_TIME, 32'd307);
        answered = write_answered;
        offset_from = answered;
        if (how == "enable") begin
          enable_landed = 0.0;
          reg_write(REG_GATE_CONTROL + 12'(4 * EGRESS), {19'd0, 5'(ENTRIES), 7'd0, 1'b1});
          // The offsets count from the answer, so the list must have started by then.
          if (enable_landed < write_accepted || enable_landed > write_answered)
            fail($sformatf("%s: ENABLE of egress %0d did not land between the write's acceptance and its answer",
                           name, EGRESS));
          list_earliest = enable_landed;
          list_latest = enable_landed + ENABLE_BOUND * core_period;
          offset_from = write_answered;
        end
      end
      if (!probe) begin
        frame_due = writes_start + write_to_answer[{what, how}] + offset * core_period - 15 * RX_PERIOD;
        if (frame_due > $realtime)
          #(frame_due - $realtime);
        rx_send(SOURCE, data);
      end
    join
    if (probe) begin
      write_to_answer[{what, how}] = offset_from - writes_start;
      $display("probe: %s %s, the %s write answered %0.1f ns after the first started", what, how,
               how == "enable" ? "GATE_CONTROL" : what, offset_from - writes_start);
      if (how == "enable")
        $display("probe: %s enable, ENABLE landed %0.1f ns after the GATE_CONTROL write was accepted and %0.1f ns before its answer",
                 what, enable_landed - write_accepted, write_answered - enable_landed);
      return;
    end
`ifdef LANDING
    judged = decided > landed + core_period / 2;
    if (judged)
      name = $sformatf("%s, decided %0.0f cycles after the landing", name, (decided - landed) / core_period);
`else
    judged = 1'b1;
    if (rx_byte_15[SOURCE] < answered)
      fail($sformatf("%s: byte 15 came %0.1f ns before the write was answered", name, answered - rx_byte_15[SOURCE]));
    if (how == "enable" && rx_byte_15[SOURCE] < list_latest)
      fail($sformatf("%s: byte 15 came before the list started", name));
`endif

    limit = $realtime + 4 * cycle_length * core_period;
    while (sent[EGRESS].size() == sent_before && $realtime < limit)
      @(posedge clk_core);
    #1us;
    read_counter(EGRESS, CUT_THROUGH, cut_after);
    trials++;
    if (sent[EGRESS].size() == sent_before) begin
      fail($sformatf("%s: the frame did not leave tx%0d", name, EGRESS));
      return;
    end

    problem = difference(sent[EGRESS][$], data);
    if (sent[EGRESS][$].error || problem != "")
      fail($sformatf("%s: the frame left %s%s", name, sent[EGRESS][$].error ? "stomped " : "", problem));

    cut = sent[EGRESS][$].first < rx_last_byte[SOURCE];
    if (cut != (cut_after - cut_before == 1))
      fail($sformatf("%s: CUT_THROUGH went from %0d to %0d for a frame that %s", name, cut_before, cut_after,
                     cut ? "cut through" : "was stored"));
    threshold = gate_cycles(LENGTH, 307);
    reference = cut ? rx_byte_15[SOURCE] : rx_last_byte[SOURCE];
    entry = entry_at(sent[EGRESS][$].first, opens, closes);
    left = int'($floor((closes - reference) / core_period));
`ifdef LANDING
    if (!judged) begin
      $display("%s: %s, decided %0.0f cycles before the new value landed, not judged", name,
               cut ? "cut through" : "stored", (landed - decided) / core_period);
      unjudged++;
      return;
    end
`endif
    if (recovered && !cut)
      fail($sformatf("%s: the frame was stored, although its check came %0d cycles after the write", name, offset));
    if (cut)
      cut_frames++;
    else
      stored_frames++;
    $display("%s: %s in entry %0d, first byte %0.1f ns after the window opened, last byte %0.1f ns before it closed, %0d cycles left at %s against %0d",
             name, cut ? "cut through" : "stored", entry, sent[EGRESS][$].first - opens,
             closes - (sent[EGRESS][$].last + tx_period), left, cut ? "byte 15" : "the last byte in", threshold);
    if (!gate_open[entry]) begin
      fail($sformatf("%s: the frame started in closed entry %0d", name, entry));
    end else if (sent[EGRESS][$].first < opens || sent[EGRESS][$].last + tx_period > closes) begin
      $display("OVERRUN %s: the frame left entry %0d, its last byte %0.1f ns after the close", name, entry,
               sent[EGRESS][$].last + tx_period - closes);
      fail($sformatf("%s: the frame lies outside entry %0d", name, entry));
    end else if (left < threshold) begin
      $display("OVERRUN %s: granted with at most %0d cycles left, F(b + 42) + 11 is %0d", name, left, threshold);
      fail($sformatf("%s: granted with %0d cycles left, under %0d", name, left, threshold));
    end
  endtask

  initial begin
    string cases [$];
    int    offsets [$];

    wait (clocks_go);
    cycle_length = 0;
    foreach (interval[e])
      cycle_length += interval[e];
    $display("gate-rewrite settings: period_ns %0.3f, entries %0d, %0d, %0d cycles, F(1564) + 11 is %0d at 273 and %0d at 307",
             core_period / 1ns, interval[0], interval[1], interval[2], gate_cycles(LENGTH, 273),
             gate_cycles(LENGTH, 307));

    cases = '{"BYTE_TIME", "MAX_FRAME"};
    offsets = '{0, 10, 25, 40, 70};
`ifdef LANDING
    foreach (cases[k]) begin
      trial(cases[k], "running", 0, 0, 1'b1);
      for (int shift = 0; shift < 4; shift++)
        for (int offset = -18; offset <= -8; offset++)
          trial(cases[k], "running", shift, offset);
    end
    cases.delete();
`endif
    foreach (cases[k]) begin
      trial(cases[k], "enable", 0, 0, 1'b1);
      foreach (offsets[i])
        trial(cases[k], "enable", 0, offsets[i]);
      trial(cases[k], "running", 0, 0, 1'b1);
      for (int shift = 0; shift < 24; shift++)
        trial(cases[k], "running", shift, 0);
      trial(cases[k], "running", 0, 64, 1'b0, 1'b1);
    end

    if (failures > 0)
      $error("%0d failures", failures);
    $display("gate-rewrite check: period_ns %0.3f, %0d frames, %0d cut through, %0d stored, %0d decided before the landing, %0d failures, %s",
             core_period / 1ns, trials, cut_frames, stored_frames, unjudged, failures, failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
