`timescale 1ns / 10fs

module control_reset_tb;

  `include "fabric_harness.svh"

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_CONFIG_2 = 12'h038;
  localparam logic [31:0] PORT_CONFIG_RESET = 32'h00c0_0001;
  localparam logic [31:0] PORT_CONFIG_FIELDS = 32'h00ff_7fff;
  localparam logic [31:0] SAF_LIMIT_RESET = 32'd4;
  localparam logic [23:0] BLOCK_CODE = 24'h535746;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam realtime     EDGE_MARGIN = 0.5ns;    // an edge closer than this after the fall is not judged
  localparam int          ANSWER_CYCLES = 200;    // clk_cfg cycles
  localparam int          KINDS = 6;

  typedef enum int {READ_SAF_LIMIT, READ_PORT_CONFIG, WRITE_PORT_CONFIG, WRITE_SAF_LIMIT, READ_ID, WRITE_ID} kind_t;

  function automatic bit behind_core(logic [11:0] address);
    return address[11:3] != 9'd0;
  endfunction

  function automatic logic [11:0] kind_address(kind_t kind);
    case (kind)
      READ_SAF_LIMIT, WRITE_SAF_LIMIT: return REG_SAF_LIMIT;
      READ_PORT_CONFIG, WRITE_PORT_CONFIG: return REG_PORT_CONFIG_2;
      default: return REG_ID;
    endcase
  endfunction

  function automatic bit kind_write(kind_t kind);
    return kind inside {WRITE_PORT_CONFIG, WRITE_SAF_LIMIT, WRITE_ID};
  endfunction

  // REGISTER MODEL
  // Follows the writes that reach the core, so a read returns what the core was last given.
  logic [31:0] model [logic [11:0]];

  initial begin
    model[REG_SAF_LIMIT] = SAF_LIMIT_RESET;
    model[REG_PORT_CONFIG_2] = PORT_CONFIG_RESET;
  end

  function automatic logic [31:0] written(logic [11:0] address, logic [31:0] data);
    return address == REG_SAF_LIMIT ? data & 32'h0000_000f : data & PORT_CONFIG_FIELDS;
  endfunction

  function automatic logic [31:0] fresh(logic [11:0] address);
    if (address == REG_SAF_LIMIT)
      return model[address] % 15 + 1;
    if (address == REG_PORT_CONFIG_2)
      return {model[address][31:12], model[address][11:0] + 12'd1};
    return 32'hffff_ffff;
  endfunction

  // FAILURES BY KIND
  realtime fall_time = -1.0;
  string   trial_name = "setup";
  int      reset_responses;
  int      rose_in_reset;
  int      up_at_fall;
  int      judged_edges;

  task automatic reset_response(string output_name, realtime rise);
    bit held;
    held = rise < fall_time;
    reset_responses++;
    if (held)
      up_at_fall++;
    else
      rose_in_reset++;
    if (reset_responses <= 10)
      $display("RESET_RESPONSE %s high at the clk_cfg edge %0.2f ns after rst_cfg_n fell, %s (%s)", output_name,
               ($realtime - fall_time) / 1ns, held ? "up at the fall" : "rose in the reset", trial_name);
    fail($sformatf("%s high in a reset of the control port", output_name));
  endtask

  // CONTROL PORT MONITOR
  // Handshakes are read at the clk_cfg edge, before the design's outputs change. An access is
  // accepted at its last address or data handshake and owns the next response of its channel.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          number;
    bit          cut;           // not yet at the core when rst_cfg_n fell
  } access_t;

  access_t     reads [$];
  access_t     writes [$];
  access_t     addresses [$];
  logic [31:0] write_data [$];
  access_t     to_core [$];
  bit          reached [int];
  int          numbers;
  realtime     rvalid_rise;
  realtime     bvalid_rise;

  always @(posedge cfg_rvalid)
    rvalid_rise = $realtime;

  always @(posedge cfg_bvalid)
    bvalid_rise = $realtime;

  function automatic access_t accept(bit write, logic [11:0] address);
    access_t item;
    item.write = write;
    item.address = address;
    item.data = '0;
    item.number = numbers++;
    item.cut = 1'b0;
    if (behind_core(address))
      to_core.push_back(item);
    return item;
  endfunction

  task automatic check_read(access_t item);
    if (cfg_rresp !== OKAY)
      fail($sformatf("%s: read of 0x%03h answered %b", trial_name, item.address, cfg_rresp));
    else if (item.address == REG_ID && cfg_rdata[31:8] !== BLOCK_CODE)
      fail($sformatf("%s: ID reads 0x%08h", trial_name, cfg_rdata));
    else if (model.exists(item.address) && cfg_rdata !== model[item.address])
      fail($sformatf("%s: read of 0x%03h answered 0x%08h, not 0x%08h", trial_name, item.address, cfg_rdata,
                     model[item.address]));
    else if (behind_core(item.address) && !reached.exists(item.number))
      fail($sformatf("%s: read of 0x%03h answered without reaching the core", trial_name, item.address));
  endtask

  task automatic check_write(access_t item);
    if (cfg_bresp !== OKAY)
      fail($sformatf("%s: write of 0x%03h answered %b", trial_name, item.address, cfg_bresp));
    else if (behind_core(item.address) && !reached.exists(item.number))
      fail($sformatf("%s: write of 0x%03h answered without reaching the core", trial_name, item.address));
  endtask

  always @(posedge clk_cfg) begin
    if (rst_cfg_n === 1'b0) begin
      // RESET
      // The power-up reset has no fall and is not judged.
      if (fall_time >= 0 && $realtime - fall_time > EDGE_MARGIN) begin
        judged_edges++;
        if (cfg_rvalid !== 1'b0)
          reset_response("cfg_rvalid", rvalid_rise);
        if (cfg_bvalid !== 1'b0)
          reset_response("cfg_bvalid", bvalid_rise);
      end
    end else begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}))
        fail($sformatf("%s: control port handshake outputs unknown", trial_name));

      // RESPONSES
      if (cfg_rvalid === 1'b1) begin
        if (reads.size() == 0)
          fail($sformatf("%s: cfg_rvalid high with no read outstanding", trial_name));
        else if (cfg_rready)
          check_read(reads.pop_front());
      end

      if (cfg_bvalid === 1'b1) begin
        if (writes.size() == 0)
          fail($sformatf("%s: cfg_bvalid high with no write outstanding", trial_name));
        else if (cfg_bready)
          check_write(writes.pop_front());
      end

      // HANDSHAKES
      if (cfg_arvalid && cfg_arready === 1'b1)
        reads.push_back(accept(1'b0, cfg_araddr));

      if (cfg_awvalid && cfg_awready === 1'b1)
        addresses.push_back(accept(1'b1, cfg_awaddr));

      if (cfg_wvalid && cfg_wready === 1'b1)
        write_data.push_back(cfg_wdata);

      while (addresses.size() > 0 && write_data.size() > 0) begin
        access_t item;
        item = addresses.pop_front();
        item.data = write_data.pop_front();
        foreach (to_core[k]) begin
          if (to_core[k].number == item.number)
            to_core[k].data = item.data;
        end
        writes.push_back(item);
      end
    end
  end

  // CORE REQUESTS
  // The core takes a request at the clk_core edge at which request_valid is first seen high. Each
  // must be the oldest access accepted behind the core. An access cut by the reset may be dropped,
  // and is then passed over.
  logic request_before;
  int   cut_carried;
  int   cut_dropped;

  function automatic bit same_access(access_t item);
    return item.write == dut.request_write && item.address == dut.request_address &&
           (!item.write || item.data == dut.request_wdata);
  endfunction

  task automatic core_request();
    string what;
    access_t item;
    what = $sformatf("core %s of 0x%03h", dut.request_write ? "write" : "read", dut.request_address);
    while (to_core.size() > 0 && to_core[0].cut && !same_access(to_core[0])) begin
      void'(to_core.pop_front());
      cut_dropped++;
    end
    if (to_core.size() == 0) begin
      fail($sformatf("%s: %s with no access accepted", trial_name, what));
    end else if (!same_access(to_core[0])) begin
      fail($sformatf("%s: %s with 0x%08h, where the master's was %s of 0x%03h with 0x%08h", trial_name, what,
                     dut.request_wdata, to_core[0].write ? "a write" : "a read", to_core[0].address,
                     to_core[0].data));
    end else begin
      item = to_core.pop_front();
      reached[item.number] = 1'b1;
      if (item.cut)
        cut_carried++;
      if (item.write && model.exists(item.address))
        model[item.address] = written(item.address, item.data);
    end
  endtask

  always @(posedge clk_core) begin
    if (dut.request_valid === 1'b1 && request_before !== 1'b1)
      core_request();
    request_before = dut.request_valid;
  end

  // MASTER
  // The master drives DRIVE_DELAY after an edge, and at a fall of rst_cfg_n drops every valid and
  // ready at once and forgets what it had outstanding.
  int master_resets;

  task automatic master_reset();
    master_resets++;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    foreach (to_core[k])
      to_core[k].cut = 1'b1;
    reads.delete();
    writes.delete();
    addresses.delete();
    write_data.delete();
  endtask

  // Starts at a clk_cfg edge. A held access never raises its ready and ends only at a reset.
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, bit hold, output realtime seen);
    int resets;
    bit address_done;
    bit data_done;
    bit answered;
    resets = master_resets;
    seen = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    #(DRIVE_DELAY);
    if (master_resets != resets)
      return;
    if (write) begin
      cfg_awaddr = address;
      cfg_wdata = data;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      cfg_bready = !hold;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
      cfg_rready = !hold;
    end

    for (int cycles = 0; cycles < ANSWER_CYCLES; cycles++) begin
      @(posedge clk_cfg);
      if (master_resets != resets)
        return;
      if (write) begin
        address_done |= cfg_awvalid && cfg_awready === 1'b1;
        data_done |= cfg_wvalid && cfg_wready === 1'b1;
        answered = cfg_bvalid === 1'b1;
      end else begin
        address_done |= cfg_arvalid && cfg_arready === 1'b1;
        answered = cfg_rvalid === 1'b1;
      end
      if (answered && seen == 0)
        seen = $realtime;
      #(DRIVE_DELAY);
      if (master_resets != resets)
        return;
      if (address_done) begin
        cfg_awvalid = 1'b0;
        cfg_arvalid = 1'b0;
      end
      if (data_done)
        cfg_wvalid = 1'b0;
      if (answered && !hold) begin
        cfg_bready = 1'b0;
        cfg_rready = 1'b0;
        return;
      end
    end

    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    fail($sformatf("%s: %s of 0x%03h %s in %0d clk_cfg cycles", trial_name, write ? "write" : "read", address,
                   hold ? "saw no reset" : "got no answer", ANSWER_CYCLES));
  endtask

  task automatic served(bit write, logic [11:0] address, logic [31:0] data = 32'd0);
    realtime seen;
    @(posedge clk_cfg);
    access(write, address, data, 1'b0, seen);
  endtask

  // TRAFFIC
  // Port 0 sends frames to station 1 behind port 1 for the whole test. Each frame waits until the
  // one before it has left tx1, because back-to-back frames find no free buffer and are dropped.
  bit traffic_stop;
  int frames_sent;

  task automatic traffic();
    logic [7:0] data [];
    while (!traffic_stop) begin
      fill_frame(data, frames_sent, 64 + frames_sent * 37 % 200, station(1), station(0));
      rx_send(0, data);
      frames_sent++;
      for (int cycles = 0; cycles < 2000 && sent[1].size() < frames_sent; cycles++)
        @(posedge rx_clk[0]);
      repeat (12) @(posedge rx_clk[0]);
    end
  endtask

  task automatic check_traffic();
    logic [7:0] data [];
    if (sent[1].size() != frames_sent) begin
      fail($sformatf("%0d of %0d frames left tx1", sent[1].size(), frames_sent));
      return;
    end
    for (int k = 0; k < frames_sent; k++) begin
      string difference_seen;
      fill_frame(data, k, 64 + k * 37 % 200, station(1), station(0));
      difference_seen = difference(sent[1][k], data);
      if (sent[1][k].error)
        fail($sformatf("frame %0d left tx1 with tx1_error", k));
      else if (difference_seen != "")
        fail($sformatf("frame %0d left tx1 with %s", k, difference_seen));
    end
  endtask

  // The slave takes no access behind the core until the core's last answer has cleared its
  // synchronizer, so each access starts six edges after the last one and is accepted at the same
  // edge as in the probe.
  task automatic settle();
    repeat (6) @(posedge clk_cfg);
  endtask

  // TRIAL
  // The access starts at an origin edge and rst_cfg_n falls `offset` after it, for 4 to 6
  // clk_cfg cycles. The first access after the rise reads the trial's register, and a write and
  // read of a register behind the core follow.
  realtime cfg_period;
  realtime answer_delay [KINDS];
  int      trials;

  task automatic trial(kind_t kind, bit hold, realtime offset);
    realtime     origin;
    realtime     seen;
    logic [11:0] address;
    logic [11:0] target;
    logic [31:0] value;
    int          reset_cycles;
    int          edges_before;

    address = kind_address(kind);
    target = behind_core(address) ? address : REG_PORT_CONFIG_2;
    value = kind_write(kind) ? fresh(address) : 32'd0;
    reset_cycles = 4 + trials % 3;
    trial_name = $sformatf("%s %s, fall at %0.2f ns, %0d cycles", kind.name(), hold ? "held" : "taken", offset / 1ns,
                           reset_cycles);
    edges_before = judged_edges;

    settle();
    origin = $realtime;
    fork
      access(kind_write(kind), address, value, hold, seen);
      begin
        #(offset);
        master_reset();
        fall_time = $realtime;
        rst_cfg_n = 1'b0;
        #(reset_cycles * cfg_period);
        rst_cfg_n = 1'b1;
      end
    join
    trials++;
    if (judged_edges - edges_before < reset_cycles - 1)
      fail($sformatf("%s: only %0d edges in the reset judged", trial_name, judged_edges - edges_before));

    // RECOVERY
    served(1'b0, address);
    served(1'b1, target, fresh(target));
    served(1'b0, target);

    foreach (to_core[k]) begin
      if (!to_core[k].cut)
        fail($sformatf("%s: %s of 0x%03h accepted and never seen at the core", trial_name,
                       to_core[k].write ? "write" : "read", to_core[k].address));
      else
        cut_dropped++;
    end
    to_core.delete();
  endtask

  // TEST
  initial begin
    realtime     step;
    realtime     phase;
    realtime     seen;
    logic [31:0] value;
    int          byte_time;

    wait (clocks_go);
    cfg_period = 2 * core_period;
    if (!$value$plusargs("step_ns=%f", step))
      step = 1.3;
    step = step * 1ns;
    phase = 0.25ns;
    byte_time = int'($floor(2048.0 / (core_period / 1ns) + 0.5));
    core_reset();
    if (byte_time != 273)
      reg_write(REG_BYTE_TIME, 32'(byte_time));
    place_station(1);
    reg_read(REG_ID, value);
    $display("control-reset settings: period_ns %0.3f, BYTE_TIME %0d, ID 0x%08h, step %0.2f ns",
             core_period / 1ns, byte_time, value, step / 1ns);
    fork
      traffic();
    join_none

    // PROBE
    for (int kind = 0; kind < KINDS; kind++) begin
      logic [11:0] address;
      realtime     origin;
      address = kind_address(kind_t'(kind));
      trial_name = $sformatf("probe %s", kind_t'(kind).name());
      settle();
      origin = $realtime;
      access(kind_write(kind_t'(kind)), address, kind_write(kind_t'(kind)) ? fresh(address) : 32'd0, 1'b0, seen);
      answer_delay[kind] = seen - origin;
      $display("probe: %s answered %0.3f ns after its origin edge", kind_t'(kind).name(), answer_delay[kind] / 1ns);
    end

    // SWEEP
    // From just after the origin edge to three clk_cfg cycles after the response rises, with the
    // response taken at once or held by the master.
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int hold = 0; hold < 2; hold++) begin
        int falls;
        int failures_before;
        falls = 0;
        failures_before = reset_responses;
        for (realtime offset = phase; offset < answer_delay[kind] + 3 * cfg_period; offset += step) begin
          trial(kind_t'(kind), hold, offset);
          falls++;
        end
        $display("sweep %s %s: %0d falls, %0d reset-response failures", kind_t'(kind).name(),
                 hold ? "held" : "taken", falls, reset_responses - failures_before);
      end
    end

    // CLOSE
    trial_name = "close";
    traffic_stop = 1'b1;
    #(5us);
    check_traffic();
    $display("reset responses: %0d rose in the reset, %0d up at the fall", rose_in_reset, up_at_fall);
    $display("accesses cut by a reset behind the core: %0d carried out, %0d dropped", cut_carried, cut_dropped);
    $display("traffic: %0d frames sent on rx0, %0d left tx1", frames_sent, sent[1].size());
    if (failures > 0)
      $error("%0d failures", failures);
    $display("control-reset check: period_ns %0.3f, %0d trials, %0d edges in reset judged, %0d reset-response failures, %0d other failures, %s",
             core_period / 1ns, trials, judged_edges, reset_responses, failures - reset_responses,
             failures == 0 ? "passed" : "failed");
    $finish;
  end

endmodule
