`timescale 1ns / 10fs

module host_pace_write_tb;

  `include "fabric_harness.svh"

  localparam int HOST = 3;
  localparam int LENGTH = 1500;

  // FRAME
  // A host frame cuts through to an idle line port, and BYTE_TIME is written with a smaller
  // value at a set time after the frame's first transfer. The setting for the period is written
  // back once the frame has left.
  int frames_checked;
  int frames_whole;
  int frames_stomped;
  int frames_wrong;
  int writes_in_flight;   // taken before the last transfer

  task automatic frame(int id, int egress, int setting, int value, realtime delay);
    logic [7:0] data [];
    int         sent_before;
    int         starts_before;
    int         cut_before;
    int         cut_after;
    realtime    written_at;
    realtime    limit;
    string      problem;

    fill_frame(data, id, LENGTH, station(egress), station(HOST));
    sent_before = sent[egress].size();
    starts_before = starts[egress];
    read_counter(egress, CUT_THROUGH, cut_before);

    fork
      host_send(data);
      begin
        @(posedge clk_core);
        wait (host_in_tvalid === 1'b1 && host_in_tready === 1'b1);
        #(delay);
        reg_write(REG_BYTE_TIME, 32'(value));
        written_at = write_accepted;
      end
    join

    limit = $realtime + LENGTH * tx_period + 5us;
    while (sent[egress].size() == sent_before && $realtime < limit)
      @(posedge clk_core);
    #2us;
    reg_write(REG_BYTE_TIME, 32'(setting));
    read_counter(egress, CUT_THROUGH, cut_after);

    frames_checked++;
    if (sent[egress].size() - sent_before != 1 || starts[egress] - starts_before != 1) begin
      frames_wrong++;
      fail($sformatf("frame %0d: tx%0d gave %0d starts and %0d frames", id, egress, starts[egress] - starts_before,
                     sent[egress].size() - sent_before));
      return;
    end
    if (cut_after - cut_before != 1)
      fail($sformatf("frame %0d did not cut through to tx%0d (CUT_THROUGH %0d to %0d)", id, egress, cut_before,
                     cut_after));
    if (written_at < host_last)
      writes_in_flight++;

    problem = difference(sent[egress][$], data);
    $display("frame %0d: BYTE_TIME %0d written %0.1f ns after the first transfer and %0.1f ns before the last byte on tx%0d",
             id, value, (written_at - host_first) / 1ns, (sent[egress][$].last - written_at) / 1ns, egress);
    if (sent[egress][$].error) begin
      frames_stomped++;
      $display("STOMPED tx%0d: frame %0d ended with txN_error after %0d of %0d bytes, BYTE_TIME %0d written %0.1f ns after the first transfer",
               egress, id, sent[egress][$].data.size(), LENGTH, value, (written_at - host_first) / 1ns);
      fail($sformatf("frame %0d was stomped on tx%0d after %0d bytes", id, egress, sent[egress][$].data.size()));
    end else if (problem != "") begin
      frames_wrong++;
      $display("WRONG tx%0d: frame %0d left with %s, txN_error low", egress, id, problem);
      fail($sformatf("frame %0d left tx%0d with %s", id, egress, problem));
    end else begin
      frames_whole++;
    end
  endtask

  // TEST
  initial begin
    int          setting;
    int          writes;
    real         first_ns;
    real         step_ns;
    string       text;
    int          values [$];
    int          stomps_before [LINE_PORTS];
    int          stomps_after [LINE_PORTS];
    int          stomps_rise;
    int          id;
    logic [31:0] value;

    if (!$value$plusargs("byte_time=%d", setting)) begin
      $display("FAIL no BYTE_TIME: the run gives +byte_time");
      $finish;
    end
    if (!$value$plusargs("values=%s", text)) begin
      $display("FAIL no values to write: the run gives +values");
      $finish;
    end
    if (!$value$plusargs("writes=%d", writes))
      writes = 120;
    if (!$value$plusargs("first_ns=%f", first_ns))
      first_ns = 20.0;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 97.0;

    // Values, separated by commas
    begin
      int number;
      number = 0;
      for (int k = 0; k <= text.len(); k++) begin
        if (k == text.len() || text[k] == ",") begin
          values.push_back(number);
          number = 0;
        end else begin
          number = 10 * number + (text[k] - "0");
        end
      end
    end

    wait (clocks_go);
    core_reset();
    reg_write(REG_BYTE_TIME, 32'(setting));
    reg_read(REG_BYTE_TIME, value);
    $display("host-pace-write settings: period_ns %0.3f, tx_clk %0.4f ns, BYTE_TIME %0d, writes of %s at %0d times from %0.1f ns in steps of %0.1f ns",
             core_period / 1ns, tx_period / 1ns, value[8:0], text, writes, first_ns, step_ns);
    foreach (values[v]) begin
      if (values[v] >= setting)
        fail($sformatf("a write of %0d is not smaller than %0d", values[v], setting));
    end
    for (int n = 0; n < LINE_PORTS; n++)
      place_station(n);
    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, STOMPS, stomps_before[n]);

    // Sweep
    // The odd step of 97 ns puts each write at another phase of clk_cfg and tx_clk.
    id = 0;
    foreach (values[v]) begin
      for (int k = 0; k < writes; k++) begin
        frame(id, id % LINE_PORTS, setting, values[v], (first_ns + k * step_ns) * 1ns);
        id++;
      end
    end

    stomps_rise = 0;
    for (int n = 0; n < LINE_PORTS; n++) begin
      read_counter(n, STOMPS, stomps_after[n]);
      stomps_rise += stomps_after[n] - stomps_before[n];
      if (stomps_after[n] != stomps_before[n])
        fail($sformatf("STOMPS of tx%0d went from %0d to %0d", n, stomps_before[n], stomps_after[n]));
    end
    if (failures > 0)
      $error("%0d failures", failures);
    $display("host-pace-write check: period_ns %0.3f, BYTE_TIME %0d, writes of %s, %0d frames, %0d writes in flight, %0d whole, %0d stomped, %0d wrong, STOMPS +%0d, %0d failures, %s",
             core_period / 1ns, setting, text, frames_checked, writes_in_flight, frames_whole, frames_stomped,
             frames_wrong, stomps_rise, failures, failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
