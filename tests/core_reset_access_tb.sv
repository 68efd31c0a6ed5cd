`timescale 1ns / 10fs

module core_reset_access_tb;

  `include "fabric_harness.svh"

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_CONFIG_2 = 12'h038;
  localparam logic [31:0] PORT_CONFIG_RESET = 32'h00c0_0001;
  localparam logic [23:0] BLOCK_CODE = 24'h535746;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam realtime     EDGE_MARGIN = 0.5ns;    // a fall closer than this to an edge may go either way
  localparam int          RESET_MINIMUM = 8;      // clk_core cycles
  localparam int          ANSWER_CYCLES = 200;    // clk_cfg cycles

  typedef enum int {READ_CORE, WRITE_CORE, READ_ID} kind_t;

  // FAILURES BY KIND
  int handshake_failures;

  task automatic handshake_fault(string what);
    handshake_failures++;
    if (handshake_failures <= 10)
      $display("HANDSHAKE %s", what);
    fail(what);
  endtask

  function automatic bit behind_core(logic [11:0] address);
    return address[11:3] != 9'd0;
  endfunction

  // CONTROL PORT MONITOR
  // Handshakes are read at the clk_cfg edge, before the design's outputs change. An access is
  // accepted at its last address or data handshake and owns the next response of its channel.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;          // written value, or the value an OKAY read must return
    realtime     accepted;
    bit          cut;           // behind the core and without a response at a fall of rst_core_n
    realtime     cut_at;
  } access_t;

  access_t     reads [$];
  access_t     writes [$];
  access_t     addresses [$];
  logic [31:0] write_data [$];
  realtime     rvalid_rise;
  realtime     bvalid_rise;
  realtime     last_acceptance;
  int          judged_edges;
  int          open_edges;
  int          reads_accepted;
  int          writes_accepted;
  int          slverr_answers;
  int          id_reads_in_reset;
  realtime     latest_in_reset;

  always @(posedge cfg_rvalid)
    rvalid_rise = $realtime;

  always @(posedge cfg_bvalid)
    bvalid_rise = $realtime;

  function automatic access_t accept(logic [11:0] address, logic [31:0] data, bit judged);
    access_t item;
    item.address = address;
    item.data = data;
    item.accepted = $realtime;
    item.cut = judged && behind_core(address);
    item.cut_at = $realtime;
    last_acceptance = $realtime;
    return item;
  endfunction

  // RESET PIN
  // PORT_CONFIG of port 2 returns to its reset value at each fall, and takes a written value
  // once the write is answered OKAY, unless the fall came after the write was accepted. An
  // access behind the core whose response has not risen by the fall must end with SLVERR.
  realtime     fall_time = -1.0e6;
  logic [31:0] port_config = PORT_CONFIG_RESET;

  always @(negedge rst_core_n) begin
    fall_time = $realtime;
    port_config = PORT_CONFIG_RESET;
    foreach (reads[k]) begin
      if (behind_core(reads[k].address) && (cfg_rvalid !== 1'b1 || k > 0)) begin
        reads[k].cut = 1'b1;
        reads[k].cut_at = $realtime;
      end
    end
    foreach (writes[k]) begin
      if (behind_core(writes[k].address) && (cfg_bvalid !== 1'b1 || k > 0)) begin
        writes[k].cut = 1'b1;
        writes[k].cut_at = $realtime;
      end
    end
  end

  // A handshake behind the core fails at an edge with rst_core_n low, unless the fall came within
  // the margin before the edge.
  task automatic handshake(string channel, string what, logic [11:0] address, bit judged, bit in_reset);
    if (!behind_core(address))
      return;
    if (judged)
      handshake_fault($sformatf("%s: %s of 0x%03h at the clk_cfg edge %0.2f ns after rst_core_n fell", channel, what,
                                address, ($realtime - fall_time) / 1ns));
    if (in_reset && $realtime - fall_time > latest_in_reset)
      latest_in_reset = $realtime - fall_time;
  endtask

  always @(posedge clk_cfg) begin
    if (rst_cfg_n === 1'b1) begin
      bit in_reset;
      bit judged;
      in_reset = rst_core_n === 1'b0;
      judged = in_reset && $realtime - fall_time >= EDGE_MARGIN;
      if (judged)
        judged_edges++;
      else if (in_reset)
        open_edges++;

      if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}))
        fail("control port handshake outputs unknown");

      // RESPONSES
      if (cfg_rvalid === 1'b1 && cfg_rready) begin
        access_t item;
        if (reads.size() == 0) begin
          fail("a read response with no read outstanding");
        end else begin
          item = reads.pop_front();
          if (!behind_core(item.address)) begin
            if (cfg_rresp !== OKAY || cfg_rdata[31:8] !== BLOCK_CODE)
              fail($sformatf("read of 0x%03h answered %b with 0x%08h", item.address, cfg_rresp, cfg_rdata));
          end else if (cfg_rresp === SLVERR) begin
            slverr_answers++;
          end else if (cfg_rresp !== OKAY) begin
            fail($sformatf("read of 0x%03h answered %b", item.address, cfg_rresp));
          end else if (item.cut && rvalid_rise - item.cut_at >= EDGE_MARGIN) begin
            fail($sformatf("read of 0x%03h, outstanding when rst_core_n fell, answered OKAY", item.address));
          end else if (cfg_rdata !== item.data) begin
            fail($sformatf("read of 0x%03h answered OKAY with 0x%08h, not 0x%08h", item.address, cfg_rdata,
                                   item.data));
          end
        end
      end

      if (cfg_bvalid === 1'b1 && cfg_bready) begin
        access_t item;
        if (writes.size() == 0) begin
          fail("a write response with no write outstanding");
        end else begin
          item = writes.pop_front();
          if (cfg_bresp === SLVERR && behind_core(item.address)) begin
            slverr_answers++;
          end else if (cfg_bresp !== OKAY) begin
            fail($sformatf("write of 0x%03h answered %b", item.address, cfg_bresp));
          end else if (item.cut && bvalid_rise - item.cut_at >= EDGE_MARGIN) begin
            fail($sformatf("write of 0x%03h, outstanding when rst_core_n fell, answered OKAY", item.address));
          end else if (item.address == REG_PORT_CONFIG_2 && item.accepted > fall_time) begin
            port_config = item.data;
          end
        end
      end

      // HANDSHAKES
      // The bench holds cfg_awaddr until the write's response, so a data handshake is judged by it.
      if (cfg_arvalid && cfg_arready === 1'b1) begin
        handshake("cfg_arready", "read", cfg_araddr, judged, in_reset);
        if (in_reset && !behind_core(cfg_araddr))
          id_reads_in_reset++;
        reads.push_back(accept(cfg_araddr, port_config, judged));
        reads_accepted++;
      end

      if (cfg_awvalid && cfg_awready === 1'b1) begin
        handshake("cfg_awready", "write address", cfg_awaddr, judged, in_reset);
        addresses.push_back(accept(cfg_awaddr, 32'd0, judged));
      end

      if (cfg_wvalid && cfg_wready === 1'b1) begin
        handshake("cfg_wready", "write data", cfg_awaddr, judged, in_reset);
        write_data.push_back(cfg_wdata);
      end

      while (addresses.size() > 0 && write_data.size() > 0) begin
        access_t item;
        item = addresses.pop_front();
        writes.push_back(accept(item.address, write_data.pop_front(), item.cut || judged));
        writes_accepted++;
      end
    end
  end

  // ACCESS DRIVER
  // Starts right after a clk_cfg edge, holds each valid until its handshake and ready high
  // until the response.
  task automatic access(kind_t kind, logic [31:0] value);
    bit answered;
    answered = 1'b0;
    if (kind == WRITE_CORE) begin
      cfg_awaddr <= #(DRIVE_DELAY) REG_PORT_CONFIG_2;
      cfg_wdata <= #(DRIVE_DELAY) value;
      cfg_awvalid <= #(DRIVE_DELAY) 1'b1;
      cfg_wvalid <= #(DRIVE_DELAY) 1'b1;
      cfg_bready <= #(DRIVE_DELAY) 1'b1;
    end else begin
      cfg_araddr <= #(DRIVE_DELAY) kind == READ_ID ? REG_ID : REG_PORT_CONFIG_2;
      cfg_arvalid <= #(DRIVE_DELAY) 1'b1;
      cfg_rready <= #(DRIVE_DELAY) 1'b1;
    end

    for (int cycles = 0; cycles < ANSWER_CYCLES && !answered; cycles++) begin
      @(posedge clk_cfg);
      if (kind == WRITE_CORE) begin
        if (cfg_awvalid && cfg_awready === 1'b1)
          cfg_awvalid <= #(DRIVE_DELAY) 1'b0;
        if (cfg_wvalid && cfg_wready === 1'b1)
          cfg_wvalid <= #(DRIVE_DELAY) 1'b0;
        answered = cfg_bvalid === 1'b1;
      end else begin
        if (cfg_arvalid && cfg_arready === 1'b1)
          cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
        answered = cfg_rvalid === 1'b1;
      end
    end

    cfg_awvalid <= #(DRIVE_DELAY) 1'b0;
    cfg_wvalid <= #(DRIVE_DELAY) 1'b0;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
    cfg_bready <= #(DRIVE_DELAY) 1'b0;
    cfg_rready <= #(DRIVE_DELAY) 1'b0;
    if (!answered)
      fail($sformatf("%s got no answer in %0d clk_cfg cycles", kind.name(), ANSWER_CYCLES));
  endtask

  // HOST SEQUENCE
  int byte_time;

  task automatic host_sequence();
    if (byte_time != 273)
      reg_write(REG_BYTE_TIME, 32'(byte_time));
  endtask

  // TRIAL
  // The access is offered OFFER_EDGES clk_cfg edges after an origin edge, and rst_core_n falls a
  // time `ahead` before the edge that accepts the access when no reset comes. The reset is held
  // for the minimum length in every other trial and for twice that in the rest.
  localparam int OFFER_EDGES = 4;
  realtime cfg_period;
  realtime accept_delay [3];
  int      trials;
  int      trial_marker;

  task automatic trial(kind_t kind, realtime ahead, bit with_reset = 1'b1);
    realtime     origin;
    realtime     fall_at;
    logic [31:0] value;
    logic [31:0] data;
    int          reset_cycles;

    trial_marker = trial_marker % 4000 + 1;
    value = {8'h00, 8'hc0, 4'h0, 12'(trial_marker + 1)};
    reg_write(REG_PORT_CONFIG_2, value);
    reg_read(REG_PORT_CONFIG_2, data);
    if (data !== value)
      fail($sformatf("PORT_CONFIG of port 2 reads 0x%08h after writing 0x%08h", data, value));

    @(posedge clk_cfg);
    origin = $realtime;
    fall_at = origin + OFFER_EDGES * cfg_period + accept_delay[kind] - ahead;
    reset_cycles = trials % 2 ? RESET_MINIMUM : 2 * RESET_MINIMUM;
    fork
      begin
        repeat (OFFER_EDGES) @(posedge clk_cfg);
        access(kind, kind == WRITE_CORE ? value ^ 32'h0000_0800 : 32'd0);
      end
      if (with_reset) begin
        #(fall_at - $realtime);
        rst_core_n = 1'b0;
        repeat (reset_cycles) @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
      end
    join
    if (!with_reset) begin
      accept_delay[kind] = last_acceptance - origin - OFFER_EDGES * cfg_period;
      return;
    end
    trials++;

    // RECOVERY
    repeat (4) @(posedge clk_cfg);
    host_sequence();
    reg_read(REG_PORT_CONFIG_2, data);
    if (data !== port_config)
      fail($sformatf("%s trial %0.2f ns: PORT_CONFIG of port 2 reads 0x%08h after the reset, not 0x%08h",
                             kind.name(), ahead / 1ns, data, port_config));
  endtask

  // TEST
  initial begin
    realtime     step;
    realtime     phase;
    logic [31:0] value;
    int          sweeps [3];

    wait (clocks_go);
    cfg_period = 2 * core_period;
    if (!$value$plusargs("step_ns=%f", step))
      step = 0.5;
    step = step * 1ns;
    phase = 0.25ns;
    byte_time = int'($floor(2048.0 / (core_period / 1ns) + 0.5));
    core_reset();
    host_sequence();
    reg_read(REG_ID, value);
    $display("core-reset-access settings: period_ns %0.3f, BYTE_TIME %0d, ID 0x%08h, step %0.2f ns",
             core_period / 1ns, byte_time, value, step / 1ns);

    for (int kind = 0; kind < 3; kind++) begin
      trial(kind_t'(kind), 0ns, 1'b0);
      $display("probe: %s accepted %0.3f ns after it was presented", kind_t'(kind).name(),
               accept_delay[kind] / 1ns);
    end

    // SWEEP
    // From four clk_cfg cycles before the acceptance edge to one after it.
    for (int kind = 0; kind < 3; kind++) begin
      int failures_so_far;
      failures_so_far = handshake_failures;
      for (realtime ahead = 4 * cfg_period - phase; ahead > -cfg_period; ahead -= step) begin
        trial(kind_t'(kind), ahead);
        sweeps[kind]++;
      end
      $display("sweep %s: %0d falls, %0d handshake failures", kind_t'(kind).name(), sweeps[kind],
               handshake_failures - failures_so_far);
    end

    repeat (20) @(posedge clk_cfg);
    if (reads.size() + writes.size() + addresses.size() + write_data.size() > 0)
      fail($sformatf("%0d reads and %0d writes accepted without a response", reads.size(),
                             writes.size() + addresses.size()));
    if (latest_in_reset > 0)
      $display("latest handshake behind the core in a reset: %0.2f ns after the fall", latest_in_reset / 1ns);
    if (failures > 0)
      $error("%0d failures", failures);
    $display("core-reset-access check: period_ns %0.3f, %0d trials, %0d reads and %0d writes accepted, %0d SLVERR, %0d ID reads in reset, %0d edges in reset judged, %0d open, %0d handshake failures, %0d other failures, %s",
             core_period / 1ns, trials, reads_accepted, writes_accepted, slverr_answers, id_reads_in_reset,
             judged_edges, open_edges, handshake_failures, failures - handshake_failures,
             failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
