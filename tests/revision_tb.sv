`timescale 1ns / 10fs

module revision_tb;

  `include "fabric_harness.svh"

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_STATUS = 12'h004;
  localparam logic [31:0] ID_EXPECTED = 32'h5357_4605;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam int          CORE_RESET_CYCLES = 8;       // minimum lengths, in clk_core cycles
  localparam int          CFG_RESET_CYCLES = 2 * 4;
  localparam int          ANSWER_CYCLES = 200;         // clk_cfg cycles
  localparam int          EITHER = -1;

  int id_reads;
  int id_failures;
  int status_reads;

  initial begin
    #2ms;
    $display("FAIL watchdog: the test did not end within 2 ms");
    $finish;
  end

  // EDGES
  // A release is made 1 ns after a clk_core edge at which clk_cfg rises (phase 0) or falls (phase 1).
  task automatic core_edge(int phase);
    do begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
    end while (clk_cfg !== (phase == 0));
  endtask

  task automatic cfg_cycles(int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  // RESETS
  // The pins fall 1 ns after a clk_core edge and stay low for the cycles given, or one more to reach the phase.
  task automatic reset_pulse(bit core, bit cfg, int cycles, int phase);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    if (core)
      rst_core_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    repeat (cycles - 1) @(posedge clk_core);
    core_edge(phase);
    if (core)
      rst_core_n = 1'b1;
    if (cfg)
      rst_cfg_n = 1'b1;
  endtask

  // READS
  // The address is driven after the next clk_cfg edge, and the data and response are taken at the edge that
  // carries rvalid with rready high.
  task automatic cfg_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    @(posedge clk_cfg);
    cfg_araddr <= #(DRIVE_DELAY) address;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b1;
    cfg_rready <= #(DRIVE_DELAY) 1'b1;
    answered = 1'b0;
    for (int cycles = 0; cycles < ANSWER_CYCLES; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_arvalid && cfg_arready === 1'b1)
        cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
      if (cfg_rready && cfg_rvalid === 1'b1) begin
        answered = 1'b1;
        break;
      end
    end
    data = cfg_rdata;
    response = cfg_rresp;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
    cfg_rready <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic read_id(string when);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    cfg_read(REG_ID, data, response, answered);
    id_reads++;
    if (!answered) begin
      id_failures++;
      $display("ID %s: no answer in %0d clk_cfg cycles, expected 0x%08h", when, ANSWER_CYCLES, ID_EXPECTED);
    end else if (data !== ID_EXPECTED || response !== OKAY) begin
      id_failures++;
      $display("ID %s: read 0x%08h, RRESP %b, expected 0x%08h", when, data, response, ID_EXPECTED);
    end
  endtask

  // PORT_STATUS shows the core reset as the control port sees it, so around an edge of either reset it may still
  // show the old state (EITHER). Every other bit reads 0.
  task automatic read_status(string when, int expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    cfg_read(REG_PORT_STATUS, data, response, answered);
    status_reads++;
    if (!answered)
      fail($sformatf("PORT_STATUS %s: no answer", when));
    else if (response !== OKAY || data[31:1] !== '0 || $isunknown(data[0]) ||
             (expected != EITHER && data[0] !== expected[0]))
      fail($sformatf("PORT_STATUS %s: read 0x%08h, RRESP %b, expected %s", when, data, response,
                     expected == EITHER ? "0 or 1" : $sformatf("%0d", expected)));
  endtask

  task automatic core_running(string when);
    cfg_cycles(64);
    read_status($sformatf("with the core running, %s", when), 0);
  endtask

  // ACCESSES CUT BY A RESET
  // Starts an access and returns once it is accepted (behind the core) or answered and left waiting with its
  // ready low.
  task automatic read_accepted(logic [11:0] address);
    @(posedge clk_cfg);
    cfg_araddr <= #(DRIVE_DELAY) address;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b1;
    cfg_rready <= #(DRIVE_DELAY) 1'b0;
    for (int cycles = 0; cycles < ANSWER_CYCLES; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_arvalid && cfg_arready === 1'b1) begin
        cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
        return;
      end
    end
    fail($sformatf("read of 0x%03h not accepted", address));
    cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic read_waiting(logic [11:0] address);
    read_accepted(address);
    for (int cycles = 0; cycles < ANSWER_CYCLES; cycles++) begin
      if (cfg_rvalid === 1'b1)
        return;
      @(posedge clk_cfg);
    end
    fail($sformatf("read of 0x%03h got no answer", address));
  endtask

  task automatic write_waiting(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge clk_cfg);
    cfg_awaddr <= #(DRIVE_DELAY) address;
    cfg_wdata <= #(DRIVE_DELAY) data;
    cfg_awvalid <= #(DRIVE_DELAY) 1'b1;
    cfg_wvalid <= #(DRIVE_DELAY) 1'b1;
    cfg_bready <= #(DRIVE_DELAY) 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    for (int cycles = 0; cycles < ANSWER_CYCLES; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready === 1'b1) begin
        address_done = 1'b1;
        cfg_awvalid <= #(DRIVE_DELAY) 1'b0;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        data_done = 1'b1;
        cfg_wvalid <= #(DRIVE_DELAY) 1'b0;
      end
      if (address_done && data_done && cfg_bvalid === 1'b1)
        return;
    end
    fail($sformatf("write of 0x%03h got no answer", address));
    cfg_awvalid <= #(DRIVE_DELAY) 1'b0;
    cfg_wvalid <= #(DRIVE_DELAY) 1'b0;
  endtask

  // Takes the answer of a read that a core reset cut, which must be SLVERR.
  task automatic cut_answer(logic [11:0] address);
    cfg_rready <= #(DRIVE_DELAY) 1'b1;
    for (int cycles = 0; cycles < ANSWER_CYCLES; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_rvalid === 1'b1) begin
        if (cfg_rresp !== SLVERR)
          fail($sformatf("read of 0x%03h cut by rst_core_n answered %b, not SLVERR", address, cfg_rresp));
        cfg_rready <= #(DRIVE_DELAY) 1'b0;
        return;
      end
    end
    fail($sformatf("read of 0x%03h cut by rst_core_n got no answer", address));
    cfg_rready <= #(DRIVE_DELAY) 1'b0;
  endtask

  // TEST
  initial begin
    string when;

    wait (clocks_go);
    $display("revision settings: period_ns %0.3f, clk_cfg %0.3f ns, ID expected 0x%08h", core_period / 1ns,
             2 * core_period / 1ns, ID_EXPECTED);

    // POWER-UP
    // Both pins are low from time 0 and rise together.
    repeat (20) @(posedge clk_core);
    core_edge(0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    read_id("in the first access after power-up");
    read_status("after power-up", EITHER);
    read_id("after power-up");
    core_running("after power-up");

    // CONTROL PORT RESET
    for (int phase = 0; phase < 2; phase++) begin
      for (int length = CFG_RESET_CYCLES; length <= 3 * CFG_RESET_CYCLES; length += 2 * CFG_RESET_CYCLES) begin
        when = $sformatf("after rst_cfg_n (%0d clk_core cycles, phase %0d)", length, phase);
        reset_pulse(1'b0, 1'b1, length, phase);
        read_id({"in the first access ", when});
        read_status(when, EITHER);
        core_running(when);
      end
    end

    // CORE RESET
    for (int phase = 0; phase < 2; phase++) begin
      for (int length = CORE_RESET_CYCLES; length <= 3 * CORE_RESET_CYCLES; length += 2 * CORE_RESET_CYCLES) begin
        when = $sformatf("after rst_core_n (%0d clk_core cycles, phase %0d)", length, phase);
        reset_pulse(1'b1, 1'b0, length, phase);
        read_id({"in the first access ", when});
        read_status(when, EITHER);
        core_running(when);
      end
    end

    // BOTH RESETS AT THEIR MINIMUM LENGTHS
    for (int phase = 0; phase < 2; phase++) begin
      when = $sformatf("after both resets (phase %0d)", phase);
      reset_pulse(1'b1, 1'b1, CORE_RESET_CYCLES, phase);
      read_id({"in the first access ", when});
      read_status(when, EITHER);
      core_running(when);
    end

    // CORE HELD IN RESET
    // The first read is driven at the first clk_cfg edge after the fall. A control port reset inside the core reset
    // must leave ID served and PORT_STATUS at 1, whichever is read first.
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      rst_core_n = 1'b0;
      read_id($sformatf("in the first access after rst_core_n fell (phase %0d)", phase));
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      read_status("with rst_core_n held low", 1);
      read_id("with rst_core_n held low");

      when = $sformatf("after rst_cfg_n (phase %0d) with rst_core_n held low", phase);
      reset_pulse(1'b0, 1'b1, CFG_RESET_CYCLES, phase);
      read_id({"in the first access ", when});
      read_status(when, 1);
      for (int k = 0; k < 4; k++) begin
        cfg_cycles(16);
        read_id("with rst_core_n held low");
        read_status("with rst_core_n held low", 1);
      end

      when = $sformatf("after rst_cfg_n (phase %0d) with rst_core_n held low", phase);
      reset_pulse(1'b0, 1'b1, CFG_RESET_CYCLES, phase);
      read_status({"in the first access ", when}, 1);
      read_id(when);

      core_edge(phase);
      rst_core_n = 1'b1;
      when = $sformatf("after a long rst_core_n (phase %0d)", phase);
      read_id({"in the first access ", when});
      read_status(when, EITHER);
      core_running(when);
    end

    // RESET WITH AN ACCESS IN PROGRESS
    // rst_cfg_n cuts a read behind the core while the core works on it, a read answered by the core and a write,
    // both waiting for their ready, and a PORT_STATUS read waiting for rready. The next access is the first.
    for (int phase = 0; phase < 2; phase++) begin
      when = $sformatf("after rst_cfg_n cut a read of MAX_FRAME at the core (phase %0d)", phase);
      read_accepted(REG_MAX_FRAME);
      reset_pulse(1'b0, 1'b1, CFG_RESET_CYCLES, phase);
      read_id({"in the first access ", when});
      core_running(when);

      when = $sformatf("after rst_cfg_n cut an answered read of BYTE_TIME (phase %0d)", phase);
      read_waiting(REG_BYTE_TIME);
      reset_pulse(1'b0, 1'b1, CFG_RESET_CYCLES, phase);
      read_id({"in the first access ", when});
      core_running(when);

      when = $sformatf("after rst_cfg_n cut an answered write of SAF_LIMIT (phase %0d)", phase);
      write_waiting(REG_SAF_LIMIT, 32'd4);
      reset_pulse(1'b0, 1'b1, CFG_RESET_CYCLES, phase);
      read_id({"in the first access ", when});
      core_running(when);

      when = $sformatf("after rst_cfg_n cut an answered read of PORT_STATUS (phase %0d)", phase);
      read_waiting(REG_PORT_STATUS);
      reset_pulse(1'b0, 1'b1, CFG_RESET_CYCLES, phase);
      read_id({"in the first access ", when});
      core_running(when);
    end

    // rst_core_n cuts a counter read at the core, which must end with SLVERR, and ID is then read in the reset.
    for (int phase = 0; phase < 2; phase++) begin
      read_accepted(REG_COUNTER + 12'(4 * STORED));
      #(DRIVE_DELAY);
      rst_core_n = 1'b0;
      cut_answer(REG_COUNTER + 12'(4 * STORED));
      read_id($sformatf("in the first access in the core reset that cut a counter read (phase %0d)", phase));
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      read_status("with rst_core_n held low after a cut read", 1);
      core_edge(phase);
      rst_core_n = 1'b1;
      when = $sformatf("after rst_core_n cut a counter read (phase %0d)", phase);
      read_id({"in the first access ", when});
      core_running(when);
    end

    if (id_failures + failures > 0)
      $error("%0d ID failures, %0d other failures", id_failures, failures);
    $display("revision check: period_ns %0.3f, %0d ID reads, %0d ID failures, %0d PORT_STATUS reads, %0d other failures, %s",
             core_period / 1ns, id_reads, id_failures, status_reads, failures,
             id_failures + failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
