`timescale 1ns / 100fs

module tx_drop_tb;

  localparam int      PORTS = 3;
  localparam realtime TX_NOMINAL = 8.0ns;
  localparam realtime RX_PERIOD = 7.999ns;
  localparam realtime RESET_MIN = 60ns;
  localparam realtime DROP_BOUND = 3.4ns;
  localparam int      LOST_CYCLES = 25;                // last port clock toggle to the lost decision, at most
  localparam logic [11:0] BYTE_TIME = 12'h024;
  localparam realtime SETTLE = 1us;                    // domain up to frames flowing again
  localparam realtime DELIVERY = 3us;                  // last transfer to the start of its own bytes on the wire

  // CLOCKS
  // clk_core runs at the period that the run gives, 6.667 to 7.5 ns, and clk_cfg at twice that. tx_clk runs within
  // 100 ppm of 125 MHz from a phase drawn from the seed, and stops at either level while tx_running is low.
  realtime core_period;
  int      byte_time;
  logic    clk_core = 1'b0;
  logic    clk_cfg = 1'b0;
  logic    rx_clk0 = 1'b0;
  logic    rx_clk1 = 1'b0;
  logic    rx_clk2 = 1'b0;
  logic    tx_clk = 1'b0;
  bit      tx_running;
  realtime tx_period;
  realtime last_tx_edge = -1.0e6;

  initial begin
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      $display("FAIL no core period: the run gives +period_ns");
      $error("no core period");
      $finish;
    end
    core_period = value * 1ns;
    byte_time = int'($floor(2048.0 / value + 0.5));
    $display("tx-drop settings: period_ns %0.3f, BYTE_TIME %0d", value, byte_time);
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
      if (clk_core)
        clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    fork
      begin #1.1ns forever #(RX_PERIOD / 2) rx_clk0 = ~rx_clk0; end
      begin #2.3ns forever #(RX_PERIOD / 2) rx_clk1 = ~rx_clk1; end
      begin #3.7ns forever #(RX_PERIOD / 2) rx_clk2 = ~rx_clk2; end
    join
  end

  initial begin
    tx_period = TX_NOMINAL * (1.0 + (int'($urandom_range(0, 200)) - 100) * 1.0e-6);
    tx_clk = 1'($urandom_range(1));
    forever begin
      wait (tx_running);
      #(tx_period / 2);
      if (tx_running)
        tx_clk = ~tx_clk;
    end
  end

  always @(posedge tx_clk)
    last_tx_edge = $realtime;

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b0;
  logic [7:0]  scan_out;
  logic [7:0]  tx_data [PORTS];
  logic        tx_valid [PORTS];
  logic        tx_start [PORTS];
  logic        tx_end [PORTS];
  logic        tx_error [PORTS];
  logic [31:0] host_in_tdata = '0;
  logic [3:0]  host_in_tkeep = '0;
  logic        host_in_tlast = 1'b0;
  logic        host_in_tvalid = 1'b0;
  logic        host_in_tready;
  logic [31:0] host_out_tdata;
  logic [3:0]  host_out_tkeep;
  logic        host_out_tlast, host_out_tuser, host_out_tvalid;
  logic [11:0] cfg_awaddr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_bready = 1'b0;
  logic        cfg_awready, cfg_wready, cfg_arready;
  logic [1:0]  cfg_bresp, cfg_rresp;
  logic        cfg_bvalid, cfg_rvalid;
  logic [31:0] cfg_rdata;

  swf_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .cycle_start     (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .rx_clk0         (rx_clk0),
    .rx0_data        (8'd0),
    .rx0_valid       (1'b0),
    .rx0_start       (1'b0),
    .rx0_end         (1'b0),
    .rx0_error       (1'b0),
    .tx0_data        (tx_data[0]),
    .tx0_valid       (tx_valid[0]),
    .tx0_start       (tx_start[0]),
    .tx0_end         (tx_end[0]),
    .tx0_error       (tx_error[0]),
    .rx_clk1         (rx_clk1),
    .rx1_data        (8'd0),
    .rx1_valid       (1'b0),
    .rx1_start       (1'b0),
    .rx1_end         (1'b0),
    .rx1_error       (1'b0),
    .tx1_data        (tx_data[1]),
    .tx1_valid       (tx_valid[1]),
    .tx1_start       (tx_start[1]),
    .tx1_end         (tx_end[1]),
    .tx1_error       (tx_error[1]),
    .tx_clk          (tx_clk),
    .rx_clk2         (rx_clk2),
    .rx2_data        (8'd0),
    .rx2_valid       (1'b0),
    .rx2_start       (1'b0),
    .rx2_end         (1'b0),
    .rx2_error       (1'b0),
    .tx2_data        (tx_data[2]),
    .tx2_valid       (tx_valid[2]),
    .tx2_start       (tx_start[2]),
    .tx2_end         (tx_end[2]),
    .tx2_error       (tx_error[2]),
    .host_in_tdata   (host_in_tdata),
    .host_in_tkeep   (host_in_tkeep),
    .host_in_tlast   (host_in_tlast),
    .host_in_tuser   (1'b0),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tuser  (host_out_tuser),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (1'b1),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (4'hf),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (12'd0),
    .cfg_arvalid     (1'b0),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (1'b0)
  );

  // LOST DECISION
  // The register that takes the decision, where the design has one. Release 1.3 has none, and its drop is then
  // timed from the last tx_clk edge.
`ifdef NO_LOST_REGISTER
  wire lost_decision = 1'b0;
`elsif NETLIST
  wire lost_decision = dut.\u_reset_ctrl.tx_lost$_DFF_PP0_ .Q;
`else
  wire lost_decision = dut.u_reset_ctrl.tx_lost;
`endif

  // FRAMES
  // The destination is a multicast address that carries the frame number in bytes 1 and 2, so every frame is
  // flooded to the three line ports and names itself on the wire.
  class frame;
    int         id;
    logic [7:0] data [];
    realtime    offered = -1.0;    // first transfer
    realtime    taken = -1.0;      // last transfer
    bit         access;            // offered in the first cycle after a reset
    bit         whole [PORTS];
  endclass

  frame frames [$];

  function automatic frame new_frame(int longest = 500);
    frame f;
    int   length;
    f = new;
    f.id = frames.size();
    length = ($urandom_range(3) == 0) ? $urandom_range(300, 500) : $urandom_range(64, 299);
    if (length > longest)
      length = $urandom_range(64, longest);
    f.data = new[length];
    foreach (f.data[k]) begin
      case (k)
        0:       f.data[k] = 8'h01;
        1:       f.data[k] = f.id[15:8];
        2:       f.data[k] = f.id[7:0];
        3, 4, 5: f.data[k] = 8'h5e;
        6:       f.data[k] = 8'h02;
        12:      f.data[k] = 8'h88;
        13:      f.data[k] = 8'hb5;
        default: f.data[k] = 8'(f.id * 29 + k * 7 + 3);
      endcase
    end
    frames.push_back(f);
    return f;
  endfunction

  // BYTE TIME
  // A core reset returns BYTE_TIME to 273, so it is written for the core period after each release. The frame
  // offered at once after a release goes in while the write is under way, so it is kept to a length that the
  // pace of the reset value cannot overfill a transmit buffer with at 6.667 ns. Other frames wait for the write.
  localparam int ACCESS_LONGEST = 250;

  bit byte_time_set;

  always @(negedge rst_core_n)
    byte_time_set = 1'b0;

  // The answer is not judged, so that a design without the register still runs.
  task automatic write_byte_time();
    bit address_ready;
    bit data_ready;
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    cfg_awaddr <= BYTE_TIME;
    cfg_wdata <= 32'(byte_time);
    cfg_awvalid <= 1'b1;
    cfg_wvalid <= 1'b1;
    cfg_bready <= 1'b1;
    while (!(address_done && data_done && cfg_bvalid === 1'b1) && rst_core_n === 1'b1 && rst_cfg_n === 1'b1) begin
      @(negedge clk_cfg);
      address_ready = cfg_awready === 1'b1;
      data_ready = cfg_wready === 1'b1;
      @(posedge clk_cfg);
      if (address_ready && !address_done) begin
        address_done = 1'b1;
        cfg_awvalid <= #1ns 1'b0;
      end
      if (data_ready && !data_done) begin
        data_done = 1'b1;
        cfg_wvalid <= #1ns 1'b0;
      end
    end
    cfg_awvalid <= #1ns 1'b0;
    cfg_wvalid <= #1ns 1'b0;
    cfg_bready <= #1ns 1'b0;
    byte_time_set = rst_core_n === 1'b1 && rst_cfg_n === 1'b1;
  endtask

  initial begin
    forever begin
      wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1 && !byte_time_set);
      @(posedge clk_cfg);
      #1ns;
      write_byte_time();
    end
  end

  // HOST DRIVER
  // Frames go in back to back with random gaps. A core reset ends the frame in transfer, and the driver then
  // offers a frame in the first cycle after the release.
  bit  traffic;
  bit  trace = $test$plusargs("trace");
  bit  access_due;
  int  aborted;

  always @(negedge rst_core_n)
    access_due = 1'b1;

  task automatic send(frame f);
    int words;
    words = (f.data.size() + 3) / 4;
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 4; b++)
        host_in_tdata[8 * b +: 8] <= (4 * w + b < f.data.size()) ? f.data[4 * w + b] : 8'h00;
      host_in_tkeep <= (w == words - 1) ? 4'((1 << (f.data.size() - 4 * w)) - 1) : 4'hf;
      host_in_tlast <= (w == words - 1);
      host_in_tvalid <= 1'b1;
      do
        @(posedge clk_core);
      while (host_in_tready !== 1'b1 && rst_core_n === 1'b1);
      if (rst_core_n !== 1'b1) begin
        aborted++;
        host_in_tvalid <= 1'b0;
        return;
      end
      if (w == 0)
        f.offered = $realtime;
    end
    f.taken = $realtime;
    host_in_tvalid <= 1'b0;
    if (trace)
      $display("frame %0d of %0d bytes taken from %0.2f to %0.2f ns", f.id, f.data.size(), f.offered, f.taken);
  endtask

  initial begin
    frame f;
    forever begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b1)
        continue;
      if (access_due) begin
        access_due = 1'b0;
        f = new_frame(ACCESS_LONGEST);
        f.access = 1'b1;
        send(f);
      end else if (traffic && byte_time_set) begin
        f = new_frame();
        send(f);
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(20, 200) : $urandom_range(0, 8))
          @(posedge clk_core);
      end
    end
  end

  // DROP EVENTS
  // Each event opens a window from the drop to the release of the transmit domain, which comes at the earliest at
  // the fifth tx_clk edge after both rst_core_n and tx_clk are back. Every pin must be 0 from DROP_BOUND after the
  // drop until that edge.
  typedef struct {
    string   kind;
    realtime cut;         // the frame in flight ends here at the latest
    realtime dropped;     // rst_core_n fall or lost decision
    realtime up = -1.0;   // fifth edge after the release
  } event_t;

  event_t  events [$];
  bit      quiet;
  int      drop_failures;
  int      other_failures;
  int      shown_event [PORTS];   // drop failures are shown once per drop and port
  int      in_flight;             // drops with a frame on the pins
  bit      on_pins;               // taken just before the clock stops or the reset falls

  function automatic string pins_text(int n);
    return $sformatf("valid %b start %b end %b error %b data 8'h%h", tx_valid[n], tx_start[n], tx_end[n],
                     tx_error[n], tx_data[n]);
  endfunction

  function automatic bit pins_zero(int n);
    return {tx_data[n], tx_valid[n], tx_start[n], tx_end[n], tx_error[n]} === 12'd0;
  endfunction

  task automatic report_drop(int n, string what);
    drop_failures++;
    if (shown_event[n] != events.size()) begin
      shown_event[n] = events.size();
      $display("DROP port %0d at %0.2f ns: %s (%s)", n, $realtime, what, pins_text(n));
    end
  endtask

  task automatic report_other(string what);
    other_failures++;
    if (other_failures <= 10)
      $display("FAIL at %0.2f ns: %s", $realtime, what);
  endtask

  task automatic drop(string kind, realtime cut);
    event_t entry;
    entry.kind = kind;
    entry.cut = cut;
    entry.dropped = $realtime;
    events.push_back(entry);
    if (on_pins)
      in_flight++;
    #(DROP_BOUND);
    for (int n = 0; n < PORTS; n++) begin
      if (!pins_zero(n))
        report_drop(n, $sformatf("pins not 0 %0.1f ns after the %s", DROP_BOUND, kind));
    end
    quiet = 1'b1;
  endtask

  // Ends the window at the fifth tx_clk edge once rst_core_n is high and tx_clk runs.
  task automatic domain_up();
    wait (rst_core_n === 1'b1 && tx_running);
    repeat (5) @(posedge tx_clk);
    quiet = 1'b0;
    events[$].up = $realtime;
    $display("drop %0d: %s at %0.2f ns, frame cut by %0.2f ns, fifth edge after the release at %0.2f ns",
             events.size(), events[$].kind, events[$].dropped, events[$].cut, events[$].up);
  endtask

  for (genvar n = 0; n < PORTS; n++) begin : g_quiet
    always @(tx_data[n] or tx_valid[n] or tx_start[n] or tx_end[n] or tx_error[n] or quiet) begin
      if (quiet && !pins_zero(n))
        report_drop(n, $sformatf("pins left 0 before the transmit domain left reset (%s at %0.2f ns)",
                                 events[$].kind, events[$].dropped));
    end
  end

  // LOST CLOCK
  // With tx_clk stopped, the drop is due DROP_BOUND after the lost decision, and the decision itself is registered
  // at most LOST_CYCLES core cycles after the last toggle, half a period after the last rising edge at the latest,
  // and a cycle more for the edge that takes it.
  task automatic wait_lost();
    realtime limit;
    limit = last_tx_edge + tx_period / 2 + (LOST_CYCLES + 1) * core_period;
`ifdef NO_LOST_REGISTER
    #(limit - $realtime);
`else
    fork
      wait (lost_decision === 1'b1);
      #(limit - $realtime);
    join_any
    disable fork;
    if (lost_decision !== 1'b1)
      report_other($sformatf("no lost decision %0.1f ns after the last tx_clk edge", limit - last_tx_edge));
`endif
  endtask

`ifdef RESET_SKEW
  // RESET TREE SKEW
  // In each transmit buffer, core_down and write_live take the core reset from one net. Each fall of rst_core_n
  // reaches them up to one clk_core period apart, either way round, drawn per port and per reset. The late one
  // keeps its value until its own arrival: in the RTL the register itself is forced, in a netlist the net on its Q
  // pin. The write pointer must stand still from the fall until rst_core_n is released.
  realtime skew_max;

  initial begin
    real value;
    skew_max = $value$plusargs("period_ns=%f", value) ? value * 1ns : 0.0;
    if ($value$plusargs("skew_ns=%f", value))
      skew_max = value * 1ns;
  end

  int         skewed_resets;
  int         skew_windows;          // write_live late with a clk_core edge before it arrived
  int         pointer_changes;
  logic [3:0] standing [PORTS];
  logic       live_held [PORTS];
  logic       down_held [PORTS];

  `define SKEW_PORT(N, LIVE, LIVE_HOLD, LIVE_RESET, DOWN, DOWN_HOLD, DOWN_RESET, POINTER) \
    always @(negedge rst_core_n) begin \
      realtime skew; \
      realtime edge_seen; \
      standing[N] = POINTER; \
      live_held[N] = LIVE_HOLD; \
      down_held[N] = DOWN_HOLD; \
      skew = (int'($urandom_range(0, 19998)) - 9999) * skew_max / 10000; \
      skewed_resets++; \
      if (skew > 0) begin \
        force LIVE = live_held[N]; \
        edge_seen = -1.0; \
        fork \
          begin \
            @(posedge clk_core); \
            edge_seen = $realtime; \
          end \
        join_none \
        #(skew); \
        disable fork; \
        if (edge_seen >= 0) \
          skew_windows++; \
        force LIVE = LIVE_RESET; \
        release LIVE; \
      end else if (skew < 0) begin \
        force DOWN = down_held[N]; \
        #(-skew); \
        force DOWN = DOWN_RESET; \
        release DOWN; \
      end \
    end \
    \
    always @(negedge clk_core) begin \
      if (rst_core_n === 1'b0 && !$isunknown(standing[N]) && POINTER !== standing[N]) begin \
        pointer_changes++; \
        if (pointer_changes <= 10) \
          $display("POINTER port %0d at %0.1f ns: write pointer %0d -> %0d while the core reset is asserted", N, \
                   $realtime, standing[N], POINTER); \
        standing[N] = POINTER; \
      end \
    end

`ifdef NETLIST
  // The simulator merges a port with the net outside it, so forcing RESET_B held the whole reset tree leaf, other
  // flops on it included. The Q net has the flop as its only driver, so it is held instead, at its value at the
  // fall, while the flop itself takes the reset. write_live has D tied high and would keep its 1 at any clk_core
  // edge in the window. core_down would take 1 from the port request, which the pin sets at once, so holding its
  // old value past such an edge only makes the check stricter. core_down is a set flop made from a reset flop and
  // an inverter, so its Q net falls at the reset.
  `SKEW_PORT(0, dut.\g_tx_port[0].u_tx_port.u_buffer.g_write_pointer_held.write_live$_DFF_PP0_ .Q,
             dut.\g_tx_port[0].u_tx_port.u_buffer.g_write_pointer_held.write_live$_DFF_PP0_ .Q, 1'b0,
             dut.\g_tx_port[0].u_tx_port.u_buffer.core_down$_DFF_PP1_ .Q,
             dut.\g_tx_port[0].u_tx_port.u_buffer.core_down$_DFF_PP1_ .Q, 1'b0,
             {dut.\g_tx_port[0].u_tx_port.u_buffer.write_pointer[3]$_DFFE_PP_ .Q,
              dut.\g_tx_port[0].u_tx_port.u_buffer.write_pointer[2]$_DFFE_PP_ .Q,
              dut.\g_tx_port[0].u_tx_port.u_buffer.write_pointer[1]$_DFFE_PP_ .Q,
              dut.\g_tx_port[0].u_tx_port.u_buffer.write_pointer[0]$_DFFE_PP_ .Q})
  `SKEW_PORT(1, dut.\g_tx_port[1].u_tx_port.u_buffer.g_write_pointer_held.write_live$_DFF_PP0_ .Q,
             dut.\g_tx_port[1].u_tx_port.u_buffer.g_write_pointer_held.write_live$_DFF_PP0_ .Q, 1'b0,
             dut.\g_tx_port[1].u_tx_port.u_buffer.core_down$_DFF_PP1_ .Q,
             dut.\g_tx_port[1].u_tx_port.u_buffer.core_down$_DFF_PP1_ .Q, 1'b0,
             {dut.\g_tx_port[1].u_tx_port.u_buffer.write_pointer[3]$_DFFE_PP_ .Q,
              dut.\g_tx_port[1].u_tx_port.u_buffer.write_pointer[2]$_DFFE_PP_ .Q,
              dut.\g_tx_port[1].u_tx_port.u_buffer.write_pointer[1]$_DFFE_PP_ .Q,
              dut.\g_tx_port[1].u_tx_port.u_buffer.write_pointer[0]$_DFFE_PP_ .Q})
  `SKEW_PORT(2, dut.\g_tx_port[2].u_tx_port.u_buffer.g_write_pointer_held.write_live$_DFF_PP0_ .Q,
             dut.\g_tx_port[2].u_tx_port.u_buffer.g_write_pointer_held.write_live$_DFF_PP0_ .Q, 1'b0,
             dut.\g_tx_port[2].u_tx_port.u_buffer.core_down$_DFF_PP1_ .Q,
             dut.\g_tx_port[2].u_tx_port.u_buffer.core_down$_DFF_PP1_ .Q, 1'b0,
             {dut.\g_tx_port[2].u_tx_port.u_buffer.write_pointer[3]$_DFFE_PP_ .Q,
              dut.\g_tx_port[2].u_tx_port.u_buffer.write_pointer[2]$_DFFE_PP_ .Q,
              dut.\g_tx_port[2].u_tx_port.u_buffer.write_pointer[1]$_DFFE_PP_ .Q,
              dut.\g_tx_port[2].u_tx_port.u_buffer.write_pointer[0]$_DFFE_PP_ .Q})
`else
  `SKEW_PORT(0, dut.g_tx_port[0].u_tx_port.u_buffer.g_write_pointer_held.write_live,
             dut.g_tx_port[0].u_tx_port.u_buffer.g_write_pointer_held.write_live, 1'b0,
             dut.g_tx_port[0].u_tx_port.u_buffer.core_down, dut.g_tx_port[0].u_tx_port.u_buffer.core_down, 1'b1,
             dut.g_tx_port[0].u_tx_port.u_buffer.write_pointer)
  `SKEW_PORT(1, dut.g_tx_port[1].u_tx_port.u_buffer.g_write_pointer_held.write_live,
             dut.g_tx_port[1].u_tx_port.u_buffer.g_write_pointer_held.write_live, 1'b0,
             dut.g_tx_port[1].u_tx_port.u_buffer.core_down, dut.g_tx_port[1].u_tx_port.u_buffer.core_down, 1'b1,
             dut.g_tx_port[1].u_tx_port.u_buffer.write_pointer)
  `SKEW_PORT(2, dut.g_tx_port[2].u_tx_port.u_buffer.g_write_pointer_held.write_live,
             dut.g_tx_port[2].u_tx_port.u_buffer.g_write_pointer_held.write_live, 1'b0,
             dut.g_tx_port[2].u_tx_port.u_buffer.core_down, dut.g_tx_port[2].u_tx_port.u_buffer.core_down, 1'b1,
             dut.g_tx_port[2].u_tx_port.u_buffer.write_pointer)
`endif
`endif

  // SCOREBOARD
  // Pins are sampled in the middle of each tx_clk cycle. A frame is gathered from its start to its end and then
  // compared whole, by the number in its address.
  bit         gathering [PORTS];
  bit         resync [PORTS];
  logic [7:0] gathered [PORTS][$];
  int         gathered_events [PORTS];
  int         last_id [PORTS];
  int         frames_sent;
  int         frames_cut;

  initial begin
    foreach (last_id[n])
      last_id[n] = -1;
  end

  task automatic finish_frame(int n);
    int   id;
    frame f;
    id = {gathered[n][1], gathered[n][2]};
    gathering[n] = 1'b0;
    if (gathered[n].size() < 3 || $isunknown(id) || id >= frames.size()) begin
      report_other($sformatf("port %0d sent a frame of %0d bytes that names no frame", n, gathered[n].size()));
      return;
    end
    f = frames[id];
    if (id <= last_id[n])
      report_other($sformatf("port %0d sent frame %0d after frame %0d", n, id, last_id[n]));
    last_id[n] = id;
    if (gathered[n].size() != f.data.size()) begin
      report_other($sformatf("port %0d sent frame %0d with %0d bytes of %0d", n, id, gathered[n].size(),
                             f.data.size()));
      return;
    end
    foreach (f.data[k]) begin
      if (gathered[n][k] !== f.data[k]) begin
        report_other($sformatf("port %0d sent byte %0d of frame %0d as 8'h%h, not 8'h%h", n, k, id,
                               gathered[n][k], f.data[k]));
        return;
      end
    end
    f.whole[n] = 1'b1;
    frames_sent++;
    if (trace)
      $display("port %0d sent frame %0d whole at %0.2f ns", n, id, $realtime);
  endtask

  task automatic sample(int n);
    if (quiet) begin
      gathering[n] = 1'b0;
      resync[n] = 1'b1;
      return;
    end
    if (resync[n]) begin
      if (tx_valid[n] !== 1'b0)
        return;
      resync[n] = 1'b0;
    end
    if ($isunknown({tx_valid[n], tx_start[n], tx_end[n], tx_error[n]}) || (tx_valid[n] && $isunknown(tx_data[n]))) begin
      report_other($sformatf("port %0d pins unknown (%s)", n, pins_text(n)));
      resync[n] = 1'b1;
      gathering[n] = 1'b0;
      return;
    end
    if (!tx_valid[n]) begin
      if (tx_start[n] || tx_end[n] || tx_error[n])
        report_other($sformatf("port %0d flags without valid (%s)", n, pins_text(n)));
      if (gathering[n]) begin
        gathering[n] = 1'b0;
        if (gathered_events[n] == events.size())
          report_other($sformatf("port %0d cut a frame with no drop", n));
        frames_cut++;
      end
      return;
    end
    if (tx_start[n]) begin
      if (gathering[n])
        report_other($sformatf("port %0d started a frame inside a frame", n));
      gathering[n] = 1'b1;
      gathered_events[n] = events.size();
      gathered[n].delete();
    end else if (!gathering[n]) begin
      report_other($sformatf("port %0d sent a byte outside a frame (%s)", n, pins_text(n)));
      resync[n] = 1'b1;
      return;
    end
    gathered[n].push_back(tx_data[n]);
    if (tx_end[n]) begin
      if (tx_error[n]) begin
        report_other($sformatf("port %0d stomped a frame", n));
        gathering[n] = 1'b0;
      end else begin
        finish_frame(n);
      end
    end
  endtask

  for (genvar n = 0; n < PORTS; n++) begin : g_sample
    always @(negedge tx_clk)
      sample(n);
  end

  // TEST
  // The first drop comes from an unknown start with tx_clk stopped. Each later one is drawn from three kinds: a
  // core reset with tx_clk running, a core reset with tx_clk stopped mid-frame, and tx_clk stopped mid-frame until
  // the block decides that it is lost.
  realtime stop_at;
  int      kinds [3];

  task automatic restart_near_release(realtime hold);
    fork
      begin
        #(hold);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
      begin
        #(hold + (int'($urandom_range(0, 1000)) - 600) * 0.05ns);
        tx_running = 1'b1;
      end
    join
  endtask

  initial begin
    int count;
    count = 10;
    void'($value$plusargs("drops=%d", count));

    #(20ns + $urandom_range(0, 1000) * 0.01ns);
    rst_core_n = 1'b0;
    fork
      drop("rst_core_n fall from an unknown start, tx_clk stopped", $realtime);
      domain_up();
    join_none
    restart_near_release(RESET_MIN + $urandom_range(0, 200) * 1ns);
    wait fork;
    traffic = 1'b1;

    // Each drop comes at a random point of a frame on the pins, where one starts in time.
    repeat (count) begin
      #($urandom_range(6000, 12000) * 1ns + $urandom_range(0, 9999) * 0.001ns);
      fork
        wait (tx_valid[0] === 1'b1);
        #(5us);
      join_any
      disable fork;
      #($urandom_range(0, 300) * 1ns + $urandom_range(0, 9999) * 0.001ns);
      on_pins = (tx_valid[0] === 1'b1 || tx_valid[1] === 1'b1 || tx_valid[2] === 1'b1);
      case ($urandom_range(2))
        0: begin
          kinds[0]++;
          rst_core_n = 1'b0;
          fork
            drop("rst_core_n fall, tx_clk running", $realtime);
            domain_up();
          join_none
          #(RESET_MIN + $urandom_range(0, 200) * 1ns);
          rst_core_n = 1'b1;
          wait fork;
        end
        1: begin
          kinds[1]++;
          tx_running = 1'b0;
          stop_at = $realtime;
          #($urandom_range(0, 1000) * 0.1ns);
          rst_core_n = 1'b0;
          fork
            drop("rst_core_n fall, tx_clk stopped", stop_at);
            domain_up();
          join_none
          restart_near_release(RESET_MIN + $urandom_range(0, 200) * 1ns);
          wait fork;
        end
        default: begin
          kinds[2]++;
          tx_running = 1'b0;
          stop_at = $realtime;
          wait_lost();
          fork
            drop("lost tx_clk decision", stop_at);
            domain_up();
          join_none
          #($urandom_range(100, 1500) * 1ns);
          tx_running = 1'b1;
          wait fork;
        end
      endcase
    end

    // DRAIN
    traffic = 1'b0;
    #(DELIVERY + 2us);
    check_frames();

`ifdef RESET_SKEW
    $display("reset skew: %0d port resets skewed, %0d with a clk_core edge before write_live's reset arrived, %0d pointer changes",
             skewed_resets, skew_windows, pointer_changes);
    if (skew_windows == 0)
      report_other("no clk_core edge fell between the two arrivals, so the skew was not tried");
    if (pointer_changes > 0)
      report_other($sformatf("%0d changes of a write pointer in a core reset", pointer_changes));
`endif

    if (drop_failures > 0 || other_failures > 0)
      $error("%0d drop failures, %0d other failures", drop_failures, other_failures);
    $display("tx-drop check: %0d drops (%0d core resets with tx_clk running, %0d with tx_clk stopped, %0d lost clocks, %0d with a frame on the pins), %0d frames sent, %0d cut, %0d drop failures, %0d other failures, %s",
             events.size(), kinds[0], kinds[1], kinds[2], in_flight, frames_sent, frames_cut, drop_failures, other_failures,
             (drop_failures == 0 && other_failures == 0) ? "passed" : "failed");
    $finish;
  end

  // FRAMES THAT MUST LEAVE
  // A frame taken whole clear of every drop window must leave whole on every line port. So must the frame offered
  // at once after a release, unless a later drop cuts it.
  task automatic check_frames();
    int missing;
    int access_checked;
    foreach (frames[i]) begin
      frame f;
      bit   after_window;
      bit   before_drop;
      f = frames[i];
      if (f.taken < 0)
        continue;
      after_window = 1'b1;
      before_drop = 1'b1;
      foreach (events[e]) begin
        if (f.offered <= events[e].up + SETTLE && f.taken + f.data.size() * TX_NOMINAL + DELIVERY >= events[e].cut)
          after_window = 1'b0;
        if (events[e].cut >= f.offered && events[e].cut <= f.taken + f.data.size() * TX_NOMINAL + DELIVERY)
          before_drop = 1'b0;
      end
      if (!before_drop || !(after_window || f.access))
        continue;
      if (f.access)
        access_checked++;
      for (int n = 0; n < PORTS; n++) begin
        if (!f.whole[n]) begin
          missing++;
          report_other($sformatf("port %0d did not send %sframe %0d whole (offered at %0.1f ns)", n,
                                 f.access ? "the first " : "", f.id, f.offered));
        end
      end
    end
    $display("frames offered %0d, aborted by a reset %0d, offered at once after a release and checked %0d, missing %0d",
             frames.size(), aborted, access_checked, missing);
    if (access_checked == 0)
      report_other("no frame offered at once after a release was checked");
  endtask

endmodule
