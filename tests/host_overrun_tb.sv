`timescale 1ns / 10fs

module host_overrun_tb;

  `include "fabric_harness.svh"

  localparam int HOST = 3;
  localparam int LARGEST = 2048;

  // TEST
  // The largest host frame and a 1,522-byte frame cut through to each line port in turn, with
  // tvalid held high and the egress idle. BYTE_TIME keeps its reset value unless the run gives
  // +byte_time.
  int frames_checked;
  int frames_whole;
  int short_frames;

  task automatic host_frame(int id, int egress, int length);
    logic [7:0] data [];
    int         cut_before [LINE_PORTS];
    int         cut_after [LINE_PORTS];
    int         sent_before [LINE_PORTS];
    int         starts_before [LINE_PORTS];
    int         ends_before [LINE_PORTS];
    realtime    limit;
    real        pace;
    string      problem;

    fill_frame(data, id, length, station(egress), station(HOST));
    for (int n = 0; n < LINE_PORTS; n++) begin
      read_counter(n, CUT_THROUGH, cut_before[n]);
      sent_before[n] = sent[n].size();
      starts_before[n] = starts[n];
      ends_before[n] = ends[n];
    end

    host_send(data);
    limit = $realtime + length * tx_period + 5us;
    while (sent[egress].size() == sent_before[egress] && $realtime < limit)
      @(posedge clk_core);
    #2us;

    frames_checked++;
    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, CUT_THROUGH, cut_after[n]);
    pace = (host_last - host_byte_64) / (4 * ((length + 3) / 4 - 17));
    $display("frame %0d: %0d bytes to tx%0d, taken at %0.4f ns a byte from byte 64, host_in_tready low %0d cycles",
             id, length, egress, pace, host_ready_low);

    for (int n = 0; n < LINE_PORTS; n++) begin
      int frames_out;
      frames_out = sent[n].size() - sent_before[n];
      if (n != egress) begin
        if (frames_out != 0 || starts[n] != starts_before[n])
          fail($sformatf("frame %0d to tx%0d also left on tx%0d", id, egress, n));
        continue;
      end
      if (starts[n] - starts_before[n] != 1 || ends[n] - ends_before[n] != 1 || frames_out != 1) begin
        fail($sformatf("frame %0d: tx%0d gave %0d starts and %0d ends", id, n, starts[n] - starts_before[n],
                       ends[n] - ends_before[n]));
        continue;
      end
      if (cut_after[n] - cut_before[n] != 1)
        fail($sformatf("frame %0d did not cut through to tx%0d (CUT_THROUGH %0d to %0d)", id, n, cut_before[n],
                       cut_after[n]));
      problem = difference(sent[n][$], data);
      if (sent[n][$].error) begin
        fail($sformatf("frame %0d left tx%0d stomped, with %0d of %0d bytes", id, n, sent[n][$].data.size(),
                       length));
      end else if (problem != "") begin
        if (sent[n][$].data.size() < length)
          short_frames++;
        $display("SHORT tx%0d: frame %0d left with %s, txN_error low", n, id, problem);
        fail($sformatf("frame %0d left tx%0d with %s and no error", id, n, problem));
      end else begin
        frames_whole++;
      end
    end
  endtask

  initial begin
    int          byte_time;
    int          stomps_before [LINE_PORTS];
    int          stomps_after [LINE_PORTS];
    int          id;
    logic [31:0] value;

    wait (clocks_go);
    core_reset();
    if ($value$plusargs("byte_time=%d", byte_time))
      reg_write(REG_BYTE_TIME, 32'(byte_time));
    reg_read(REG_BYTE_TIME, value);
    byte_time = int'(value[8:0]);
    $display("host-overrun settings: period_ns %0.3f, tx_clk %0.4f ns, BYTE_TIME %0d", core_period / 1ns,
             tx_period / 1ns, byte_time);
    for (int n = 0; n < LINE_PORTS; n++)
      place_station(n);
    for (int n = 0; n < LINE_PORTS; n++)
      read_counter(n, STOMPS, stomps_before[n]);

    id = 0;
    for (int size = 0; size < 2; size++) begin
      for (int egress = 0; egress < LINE_PORTS; egress++) begin
        host_frame(id, egress, size == 0 ? LARGEST : 1522);
        id++;
      end
    end

    for (int n = 0; n < LINE_PORTS; n++) begin
      read_counter(n, STOMPS, stomps_after[n]);
      if (stomps_after[n] != stomps_before[n])
        fail($sformatf("STOMPS of tx%0d went from %0d to %0d", n, stomps_before[n], stomps_after[n]));
    end
    if (failures > 0)
      $error("%0d failures", failures);
    $display("host-overrun check: period_ns %0.3f, BYTE_TIME %0d, %0d frames, %0d whole, %0d short without error, %0d failures, %s",
             core_period / 1ns, byte_time, frames_checked, frames_whole, short_frames, failures,
             failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
