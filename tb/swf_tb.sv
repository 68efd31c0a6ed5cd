// Self-checking top-level testbench of the switch fabric.
module swf_tb;

  timeunit 1ns;
  timeprecision 10fs;

  import swf_model_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic cycle_start = 0;
  logic rx_clk [3] = '{0, 0, 0};
  logic tx_clk = 0;

  real core_period = 0.0;           // from +period_ns, which every run gives
  real rx_period [3] = '{7.9990, 7.9984, 7.9996};
  real tx_period = 7.9992;
  real rx_phase [3] = '{0.0, 0.0, 0.0};
  real tx_phase = 0.0;
  real core_phase = 0.0;
  bit rx_run [3] = '{1, 1, 1};
  bit tx_run = 1;
  bit cfg_run = 1;
  bit clocks_go = 0;

  // TEST MODE
  logic scan_mode = 0;
  logic scan_en = 0;
  bit test_clocks = 0;              // the bench follows clk_core on every port

  // In scan mode every clock root takes clk_core, so the drivers and monitors step on it
  // while the port clock pins stand still.
  logic rx_beat [3];
  logic tx_beat;
  logic bus_clock;

  for (genvar n = 0; n < 3; n++) begin : g_rx_beat
    assign rx_beat[n] = test_clocks ? clk_core : rx_clk[n];
  end
  assign tx_beat = test_clocks ? clk_core : tx_clk;
  assign bus_clock = test_clocks ? clk_core : clk_cfg;

  // LINE PORTS
  logic [7:0] rx_data [3];
  logic rx_valid [3];
  logic rx_start [3];
  logic rx_end [3];
  logic rx_error [3];
  logic [7:0] tx_data [3];
  logic tx_valid [3];
  logic tx_start [3];
  logic tx_end [3];
  logic tx_error [3];

  // HOST PORT
  logic [31:0] host_in_tdata = '0;
  logic [3:0] host_in_tkeep = '0;
  logic host_in_tlast = 0;
  logic host_in_tuser = 0;
  logic host_in_tvalid = 0;
  logic host_in_tready;
  logic [31:0] host_out_tdata;
  logic [3:0] host_out_tkeep;
  logic host_out_tlast;
  logic host_out_tuser;
  logic host_out_tvalid;
  logic host_out_tready = 0;

  // CONTROL PORT
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 0;

  logic [7:0] scan_out;

  // DESIGN
  swf_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .cycle_start     (cycle_start),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .rx_clk0         (rx_clk[0]),
    .rx0_data        (rx_data[0]),
    .rx0_valid       (rx_valid[0]),
    .rx0_start       (rx_start[0]),
    .rx0_end         (rx_end[0]),
    .rx0_error       (rx_error[0]),
    .tx0_data        (tx_data[0]),
    .tx0_valid       (tx_valid[0]),
    .tx0_start       (tx_start[0]),
    .tx0_end         (tx_end[0]),
    .tx0_error       (tx_error[0]),
    .rx_clk1         (rx_clk[1]),
    .rx1_data        (rx_data[1]),
    .rx1_valid       (rx_valid[1]),
    .rx1_start       (rx_start[1]),
    .rx1_end         (rx_end[1]),
    .rx1_error       (rx_error[1]),
    .tx1_data        (tx_data[1]),
    .tx1_valid       (tx_valid[1]),
    .tx1_start       (tx_start[1]),
    .tx1_end         (tx_end[1]),
    .tx1_error       (tx_error[1]),
    .tx_clk          (tx_clk),
    .rx_clk2         (rx_clk[2]),
    .rx2_data        (rx_data[2]),
    .rx2_valid       (rx_valid[2]),
    .rx2_start       (rx_start[2]),
    .rx2_end         (rx_end[2]),
    .rx2_error       (rx_error[2]),
    .tx2_data        (tx_data[2]),
    .tx2_valid       (tx_valid[2]),
    .tx2_start       (tx_start[2]),
    .tx2_end         (tx_end[2]),
    .tx2_error       (tx_error[2]),
    .host_in_tdata   (host_in_tdata),
    .host_in_tkeep   (host_in_tkeep),
    .host_in_tlast   (host_in_tlast),
    .host_in_tuser   (host_in_tuser),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tuser  (host_out_tuser),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready)
  );

  // OUTPUT SAMPLING
  // Outputs are registered on rising edges. The line and host outputs are read here at the
  // falling edge, so the processes below see the values from before each rising edge. Verilator
  // resumes a process waiting on a rising edge only after the design's flops have taken that edge.
  logic [7:0] tx_data_sampled [3];
  logic tx_valid_sampled [3];
  logic tx_start_sampled [3];
  logic tx_end_sampled [3];
  logic tx_error_sampled [3];
  logic host_in_tready_sampled;
  logic [31:0] host_out_tdata_sampled;
  logic [3:0] host_out_tkeep_sampled;
  logic host_out_tlast_sampled;
  logic host_out_tuser_sampled;
  logic host_out_tvalid_sampled;
  logic cfg_awready_sampled;
  logic cfg_wready_sampled;
  logic [1:0] cfg_bresp_sampled;
  logic cfg_bvalid_sampled;
  logic cfg_arready_sampled;
  logic [31:0] cfg_rdata_sampled;
  logic [1:0] cfg_rresp_sampled;
  logic cfg_rvalid_sampled;

  always @(negedge tx_beat) begin
    for (int n = 0; n < 3; n++) begin
      tx_data_sampled[n] = tx_data[n];
      tx_valid_sampled[n] = tx_valid[n];
      tx_start_sampled[n] = tx_start[n];
      tx_end_sampled[n] = tx_end[n];
      tx_error_sampled[n] = tx_error[n];
    end
  end

  always @(negedge clk_core) begin
    host_in_tready_sampled = host_in_tready;
    host_out_tdata_sampled = host_out_tdata;
    host_out_tkeep_sampled = host_out_tkeep;
    host_out_tlast_sampled = host_out_tlast;
    host_out_tuser_sampled = host_out_tuser;
    host_out_tvalid_sampled = host_out_tvalid;
  end

  // The control port is read 50 ps before each rising edge of clk_core, which is where clk_cfg
  // and the test clock rise. A falling edge is too early, because the slave drops its ready
  // outputs at once when rst_core_n falls and no handshake is then made at the next edge.
  localparam real BUS_SAMPLE_LEAD = 0.05;

  always @(posedge clk_core) begin
    #(core_period - BUS_SAMPLE_LEAD);
    cfg_awready_sampled = cfg_awready;
    cfg_wready_sampled = cfg_wready;
    cfg_bresp_sampled = cfg_bresp;
    cfg_bvalid_sampled = cfg_bvalid;
    cfg_arready_sampled = cfg_arready;
    cfg_rdata_sampled = cfg_rdata;
    cfg_rresp_sampled = cfg_rresp;
    cfg_rvalid_sampled = cfg_rvalid;
  end

  // Inputs change this long after the clock edge. The design's port clocks pass through clock
  // cells, and an input changed at the edge itself could be taken at that edge.
  localparam real DRIVE_DELAY = 1.0;

  // BENCH STATE
  swf_model model;
  swf_scoreboard sb;
  swf_random random;
  string test_name = "workload";
  int unsigned seed = 1;
  bit monitors_on = 0;

  // The longest run is resets at 7.5 ns, which ends at 562 us with its handshake trials. The
  // watchdog leaves about half as much again above it.
  realtime watchdog_ns = 850_000.0;

  swf_frame_queue rx_queue [3];
  swf_frame host_queue [$];
  bit rx_in_frame [3] = '{0, 0, 0};
  bit rx_abort [3] = '{0, 0, 0};
  bit host_in_frame = 0;
  bit host_abort = 0;
  bit host_sink_abort = 0;
  int host_gap_after_beat = -1;
  int host_gap_length = 0;
  realtime host_pace_from;          // transfer of bytes 64 to 67 of the last host frame
  realtime host_pace_to;            // its last transfer so far

  bit tx_open [3] = '{0, 0, 0};
  byte unsigned tx_bytes [3][$];
  int rx_index [3] = '{0, 0, 0};
  int last_out_length [3] = '{0, 0, 0};
  bit last_out_error [3] = '{0, 0, 0};
  realtime tx_start_time [3];
  bit host_out_open = 0;

  int host_ready_mode = 0;          // 0 always, 1 random, 2 held low
  int host_ready_percent = 100;

  bit [31:0] shadow [bit [11:0]];   // written values of the registers behind the core
  bit stop_watch = 0;               // TX_STOPPED seen: no frame may start
  bit tx_recovery_armed = 0;        // the next frame start after tx_recovery_from is taken
  realtime tx_recovery_from;
  realtime tx_recovery_at;
  int tx_drops = 0;                 // drops seen at the transmit pins
  int last_drop_length [3] = '{-1, -1, -1};   // bytes of the last frame that a drop ended

  // BYTE TIME
  // Every run programs BYTE_TIME for its core period before traffic, and again after each core
  // reset, which returns it to 273. A frame offered while the register may hold another value is
  // a fault of the bench.
  int byte_time = 0;                // round(2048 / period)
  int decision_bound = 0;           // core cycles in a minimum frame at line rate
  bit byte_time_set = 0;            // last write since the core reset gave byte_time

  always @(negedge rst_core_n) if (!scan_mode) byte_time_set = 0;

  function automatic void frame_offered(swf_frame frame);
    if (monitors_on && !byte_time_set) begin
      fail($sformatf("bench: %s offered before BYTE_TIME was set for the core period",
                     frame.describe()));
    end
  endfunction

  // CLOCK GENERATION
  // clk_cfg toggles on every rising edge of clk_core in the same step, so both rise together.
  initial begin
    wait (clocks_go);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      if (clk_core && (cfg_run || clk_cfg)) clk_cfg = ~clk_cfg;
    end
  end

  for (genvar n = 0; n < 3; n++) begin : g_rx_clock
    initial begin
      wait (clocks_go);
      #(rx_phase[n]);
      forever begin
        #(rx_period[n] / 2.0);
        if (rx_clk[n]) rx_clk[n] = 0;
        else begin
          if (!rx_run[n]) begin
            wait (rx_run[n]);
            #(rx_period[n] / 2.0);
          end
          rx_clk[n] = 1;
        end
      end
    end
  end

  initial begin
    wait (clocks_go);
    #(tx_phase);
    forever begin
      #(tx_period / 2.0);
      if (tx_clk) tx_clk = 0;
      else begin
        if (!tx_run) begin
          wait (tx_run);
          #(tx_period / 2.0);
        end
        tx_clk = 1;
      end
    end
  end

  // LINE RECEIVE DRIVERS
  for (genvar n = 0; n < 3; n++) begin : g_rx_driver
    initial begin
      swf_frame frame;
      int index;
      int idle;
      int gap_left;
      bit driven;
      int driven_index;
      logic [7:0] next_data;
      logic next_valid;
      logic next_start;
      logic next_end;
      logic next_error;

      frame = null;
      index = 0;
      idle = 1000;
      gap_left = 0;
      driven = 0;
      driven_index = 0;
      rx_data[n] = 8'h00;
      rx_valid[n] = 0;
      rx_start[n] = 0;
      rx_end[n] = 0;
      rx_error[n] = 0;

      forever begin
        @(posedge rx_beat[n]);

        // bookkeeping for the byte captured at this edge
        if (driven && frame != null) begin
          if (driven_index == 0) sb.frame_start(frame);
          if (driven_index == 15) sb.frame_header(frame);
          if (driven_index == frame.data.size() - 1) begin
            sb.frame_end(frame);
            frame = null;
            rx_in_frame[n] = 0;
            idle = 0;
          end
        end
        driven = 0;

        // a frame cut short by its source: the next frame may follow at once
        if (frame != null && index == frame.truncate_after) begin
          frame = null;
          rx_in_frame[n] = 0;
          idle = 0;
        end

        // a lost link ends the frame without its end byte
        if (rx_abort[n]) begin
          rx_abort[n] = 0;
          if (frame != null) begin
            frame = null;
            rx_in_frame[n] = 0;
            idle = 0;
          end
        end

        if (frame == null && rx_queue[n].size() > 0 && idle >= rx_queue[n].head().idle_before &&
            $realtime >= rx_queue[n].head().not_before) begin
          frame = rx_queue[n].pop();
          frame_offered(frame);
          rx_in_frame[n] = 1;
          rx_index[n] = -1;
          index = 0;
          gap_left = 0;
        end

        if (frame != null && gap_left == 0) begin
          next_data = frame.data[index];
          next_valid = 1;
          next_start = index == 0;
          next_end = index == frame.data.size() - 1;
          next_error = index == frame.data.size() - 1 && frame.bad;
          driven = 1;
          driven_index = index;
          rx_index[n] = index;
          foreach (frame.gap_after[k]) begin
            if (frame.gap_after[k] == index) gap_left = frame.gap_cycles[k];
          end
          index++;
        end else begin
          if (gap_left > 0) gap_left--;
          next_data = 8'(random.next());
          next_valid = 0;
          next_start = 0;
          next_end = 0;
          next_error = 0;
          if (frame == null) idle++;
        end

        #(DRIVE_DELAY);
        rx_data[n] = next_data;
        rx_valid[n] = next_valid;
        rx_start[n] = next_start;
        rx_end[n] = next_end;
        rx_error[n] = next_error;
      end
    end
  end

  // LINE TRANSMIT MONITORS
  for (genvar n = 0; n < 3; n++) begin : g_tx_monitor
    initial begin
      int idle;
      int drops_seen;
      bit dropped;
      realtime previous_edge;

      idle = 1000;
      drops_seen = 0;
      previous_edge = 0;
      forever begin
        @(posedge tx_beat);
        dropped = tx_drops != drops_seen;
        drops_seen = tx_drops;
        if (!monitors_on) begin
          tx_open[n] = 0;
          idle = 1000;
          tx_bytes[n].delete();
        end else if ($isunknown({tx_valid_sampled[n], tx_start_sampled[n], tx_end_sampled[n],
                                 tx_error_sampled[n]})) begin
          fail($sformatf("tx%0d: unknown control output", n));
        end else begin
          if (tx_error_sampled[n] && !(tx_end_sampled[n] && tx_valid_sampled[n])) begin
            fail($sformatf("tx%0d: error without end", n));
          end
          if (tx_open[n]) begin
            if (!tx_valid_sampled[n]) begin
              if (!dropped) begin
                fail($sformatf("tx%0d: valid dropped inside a frame after %0d bytes", n,
                               tx_bytes[n].size()));
                tx_open[n] = 0;
                tx_bytes[n].delete();
              end
            end else begin
              if (tx_start_sampled[n]) fail($sformatf("tx%0d: start inside a frame", n));
              tx_bytes[n].push_back(tx_data_sampled[n]);
            end
          end else if (tx_valid_sampled[n]) begin
            if (!tx_start_sampled[n]) begin
              fail($sformatf("tx%0d: byte outside a frame", n));
            end else begin
              if (idle < 20) fail($sformatf("tx%0d: %0d idle cycles between frames", n, idle));
              if (stop_watch) fail($sformatf("tx%0d: frame starts while TX_STOPPED", n));
              tx_open[n] = 1;
              tx_start_time[n] = previous_edge;
              if (tx_recovery_armed && previous_edge > tx_recovery_from) begin
                tx_recovery_armed = 0;
                tx_recovery_at = previous_edge;
              end
              tx_bytes[n].delete();
              tx_bytes[n].push_back(tx_data_sampled[n]);
            end
          end else begin
            idle++;
          end
          if (tx_open[n] && tx_valid_sampled[n] && tx_end_sampled[n]) begin
            tx_open[n] = 0;
            last_out_length[n] = tx_bytes[n].size();
            last_out_error[n] = tx_error_sampled[n];
            idle = 0;
            sb.frame_out(n, tx_bytes[n], tx_error_sampled[n], tx_start_time[n]);
            tx_bytes[n].delete();
          end

          // a drop since the last edge ends the open frame after the bytes read before it
          if (dropped && tx_open[n]) begin
            tx_open[n] = 0;
            last_drop_length[n] = tx_bytes[n].size();
            idle = 0;
            sb.frame_dropped(n, tx_bytes[n]);
            tx_bytes[n].delete();
          end
        end
        previous_edge = $realtime;
      end
    end
  end

  // HOST DRIVER
  // A frame goes out in 32-bit beats with byte 0 in the low byte, and tvalid stays high inside it.
  initial begin
    swf_frame frame;
    int beat;
    int beats;
    int gap_left;
    bit gap_done;
    int idle;
    logic [31:0] next_data;
    logic [3:0] next_keep;
    logic next_last;
    logic next_user;
    logic next_valid;

    frame = null;
    beat = 0;
    beats = 0;
    gap_left = 0;
    gap_done = 0;
    idle = 100;
    forever begin
      @(posedge clk_core);

      // handshake at this edge
      if (host_in_tvalid && host_in_tready_sampled === 1'b1 && frame != null) begin
        if (beat == 16) host_pace_from = $realtime;
        host_pace_to = $realtime;
        if (beat == 0) sb.frame_start(frame);
        if (beat == 3) sb.frame_header(frame);
        beat++;
        if (beat == beats) begin
          sb.frame_end(frame);
          frame = null;
          host_in_frame = 0;
          idle = 0;
        end else if (host_gap_after_beat >= 0 && beat == host_gap_after_beat && !gap_done) begin
          gap_left = host_gap_length;
          gap_done = 1;
        end
      end

      // the host drops its frame when the fabric's core is reset, as AXI4-Stream has no start mark
      if (host_abort) begin
        host_abort = 0;
        if (frame != null) begin
          frame = null;
          host_in_frame = 0;
          idle = 0;
          gap_left = 0;
        end
      end

      if (frame == null && host_queue.size() > 0 && idle >= host_queue[0].idle_before &&
          $realtime >= host_queue[0].not_before) begin
        frame = host_queue.pop_front();
        frame_offered(frame);
        beat = 0;
        beats = (frame.data.size() + 3) / 4;
        host_in_frame = 1;
        gap_done = 0;
      end

      if (frame != null && gap_left == 0) begin
        bit [31:0] word;
        bit [3:0] keep;
        word = '0;
        keep = '0;
        for (int k = 0; k < 4; k++) begin
          if (4 * beat + k < frame.data.size()) begin
            word[8 * k +: 8] = frame.data[4 * beat + k];
            keep[k] = 1;
          end else begin
            word[8 * k +: 8] = 8'(random.next());
          end
        end
        next_data = word;
        next_keep = keep;
        next_last = beat == beats - 1;
        next_user = beat == beats - 1 && frame.bad;
        next_valid = 1;
      end else begin
        if (gap_left > 0) gap_left--;
        next_valid = 0;
        next_last = 0;
        next_user = 0;
        next_data = random.next();
        next_keep = 4'(random.next());
        if (frame == null) idle++;
      end

      #(DRIVE_DELAY);
      host_in_tdata = next_data;
      host_in_tkeep = next_keep;
      host_in_tlast = next_last;
      host_in_tuser = next_user;
      host_in_tvalid = next_valid;
    end
  end

  // HOST SINK
  initial begin
    byte unsigned bytes [$];
    realtime first_time;
    bit waiting;
    logic [38:0] held;
    logic [38:0] current;
    logic next_ready;

    waiting = 0;
    held = '0;
    first_time = 0;
    forever begin
      @(posedge clk_core);
      // the host side is reset with the core and drops a partial frame
      if (!monitors_on || host_sink_abort) begin
        host_sink_abort = 0;
        host_out_open = 0;
        waiting = 0;
        bytes.delete();
      end else if ($isunknown(host_out_tvalid_sampled)) begin
        fail("host out: unknown tvalid");
      end else begin
        current = {host_out_tdata_sampled, host_out_tkeep_sampled, host_out_tlast_sampled,
                   host_out_tuser_sampled, host_out_tvalid_sampled};
        if (waiting && current != held) begin
          fail("host out: transfer changed before it was taken");
        end
        if (host_out_tvalid_sampled && host_out_tready) begin
          bit [3:0] keep;
          keep = host_out_tkeep_sampled;
          waiting = 0;
          if (!host_out_open) first_time = $realtime;
          host_out_open = 1;
          if (!host_out_tlast_sampled && keep != 4'b1111) begin
            fail($sformatf("host out: tkeep %b inside a frame", keep));
          end
          if (host_out_tlast_sampled && !(keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
            fail($sformatf("host out: tkeep %b on tlast", keep));
          end
          for (int k = 0; k < 4; k++) begin
            if (keep[k]) bytes.push_back(host_out_tdata_sampled[8 * k +: 8]);
          end
          if (host_out_tlast_sampled) begin
            host_out_open = 0;
            sb.frame_out(HOST, bytes, host_out_tuser_sampled, first_time);
            bytes.delete();
          end
        end else if (host_out_tvalid_sampled) begin
          waiting = 1;
          held = current;
        end
      end
      case (host_ready_mode)
        0: next_ready = 1;
        1: next_ready = random.chance(host_ready_percent);
        default: next_ready = 0;
      endcase
      if (next_ready !== host_out_tready) host_out_tready <= #(DRIVE_DELAY) next_ready;
    end
  end

  // CONTROL PORT MASTER
  bit cfg_reset_seen = 0;
  bit cfg_immediate = 0;            // next access drives its request at once, off the clock edge
  bit cfg_accepted = 0;             // the request of the running access has been taken
  always @(negedge rst_cfg_n) cfg_reset_seen = 1;

  // One process performs every access in turn, so the bus sequence exists once. Callers queue
  // a job and wait for its ticket.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [3:0] strobe;
    int limit;
  } cfg_job_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0] response;
    bit lost;
  } cfg_answer_t;

  cfg_job_t cfg_jobs [$];
  cfg_answer_t cfg_answers [int];
  int cfg_posted = 0;
  int cfg_finished = 0;

  initial begin
    forever begin
      int cycles;
      bit address_done;
      bit data_done;
      cfg_job_t job;
      cfg_answer_t answer;

      wait (cfg_jobs.size() > 0);
      job = cfg_jobs.pop_front();
      cycles = 0;
      address_done = 0;
      data_done = 0;
      cfg_reset_seen = 0;
      cfg_accepted = 0;
      answer.lost = 0;
      answer.data = '0;
      answer.response = 2'b01;
      if (cfg_immediate) cfg_immediate = 0;
      else @(posedge bus_clock);
      if (job.write) begin
        cfg_awaddr <= #(DRIVE_DELAY) job.address;
        cfg_awvalid <= #(DRIVE_DELAY) 1;
        cfg_wdata <= #(DRIVE_DELAY) job.wdata;
        cfg_wstrb <= #(DRIVE_DELAY) job.strobe;
        cfg_wvalid <= #(DRIVE_DELAY) 1;
        cfg_bready <= #(DRIVE_DELAY) 1;
      end else begin
        cfg_araddr <= #(DRIVE_DELAY) job.address;
        cfg_arvalid <= #(DRIVE_DELAY) 1;
        cfg_rready <= #(DRIVE_DELAY) 1;
      end

      // request phase
      while (!(address_done && (data_done || !job.write))) begin
        @(posedge bus_clock);
        cycles++;
        if (cfg_reset_seen || cycles > job.limit) break;
        if (job.write && cfg_awvalid && cfg_awready_sampled) begin
          address_done = 1;
          cfg_awvalid <= #(DRIVE_DELAY) 0;
        end
        if (job.write && cfg_wvalid && cfg_wready_sampled) begin
          data_done = 1;
          cfg_wvalid <= #(DRIVE_DELAY) 0;
        end
        if (!job.write && cfg_arvalid && cfg_arready_sampled) begin
          address_done = 1;
          cfg_arvalid <= #(DRIVE_DELAY) 0;
        end
        cfg_accepted = address_done && (data_done || !job.write);
      end

      // response phase
      while (cfg_accepted) begin
        @(posedge bus_clock);
        cycles++;
        if (cfg_reset_seen || cycles > job.limit) break;
        if (job.write && cfg_bvalid_sampled) begin
          answer.response = cfg_bresp_sampled;
          break;
        end
        if (!job.write && cfg_rvalid_sampled) begin
          answer.response = cfg_rresp_sampled;
          answer.data = cfg_rdata_sampled;
          break;
        end
      end
      cfg_awvalid <= #(DRIVE_DELAY) 0;
      cfg_wvalid <= #(DRIVE_DELAY) 0;
      cfg_bready <= #(DRIVE_DELAY) 0;
      cfg_arvalid <= #(DRIVE_DELAY) 0;
      cfg_rready <= #(DRIVE_DELAY) 0;
      cfg_accepted = 0;
      if (cfg_reset_seen) answer.lost = 1;
      else if (cycles > job.limit) begin
        if (job.write) fail($sformatf("control port: write of 0x%03x got no answer", job.address));
        else fail($sformatf("control port: read of 0x%03x got no answer", job.address));
        answer.lost = 1;
      end
      if (job.write && !answer.lost && answer.response == RESP_OKAY) begin
        shadow_write(job.address, job.wdata, job.strobe);
      end

      // A design without the register answers DECERR and is then judged on its frames.
      if (job.write && !answer.lost && job.address == REG_BYTE_TIME) begin
        byte_time_set = job.strobe[1:0] == 2'b11 && int'(job.wdata[8:0]) == byte_time;
      end
      cfg_finished++;
      cfg_answers[cfg_finished] = answer;
    end
  end

  function automatic int cfg_post(bit write, bit [11:0] address, bit [31:0] wdata,
                                  bit [3:0] strobe, int limit);
    cfg_job_t job;
    job.write = write;
    job.address = address;
    job.wdata = wdata;
    job.strobe = strobe;
    job.limit = limit;
    cfg_jobs.push_back(job);
    cfg_posted++;
    return cfg_posted;
  endfunction

  // One access; lost is set when rst_cfg_n cut it.
  task automatic cfg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            input bit [3:0] strobe, output bit [31:0] rdata,
                            output bit [1:0] response, output bit lost,
                            input int limit = 4000);
    int ticket;
    ticket = cfg_post(write, address, wdata, strobe, limit);
    // One shared event keeps a single trigger for every call site of this task.
    while (cfg_finished < ticket) @(cfg_finished);
    rdata = cfg_answers[ticket].data;
    response = cfg_answers[ticket].response;
    lost = cfg_answers[ticket].lost;
    cfg_answers.delete(ticket);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data,
                           input bit [3:0] strobe = 4'hF,
                           input bit [1:0] expect_response = RESP_OKAY);
    bit [31:0] rdata;
    bit [1:0] response;
    bit lost;
    cfg_access(1, address, data, strobe, rdata, response, lost);
    if (lost) return;
    if (response !== expect_response) begin
      fail($sformatf("write 0x%03x: response %b, expected %b", address, response, expect_response));
    end
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data,
                          input bit [1:0] expect_response = RESP_OKAY);
    bit [1:0] response;
    bit lost;
    cfg_access(0, address, '0, '0, data, response, lost);
    if (lost) return;
    if (response !== expect_response) begin
      fail($sformatf("read 0x%03x: response %b, expected %b", address, response, expect_response));
    end
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    bit [31:0] data;
    reg_read(address, data);
    swf_log::check_register(address, data, expected, mask, what);
  endtask

  // The answer is not judged here, so that a design without the register fails on its frames.
  // The registers run holds the register itself.
  task automatic program_byte_time();
    bit [31:0] rdata;
    bit [1:0] response;
    bit lost;
    if (byte_time_set) return;
    cfg_access(1, REG_BYTE_TIME, 32'(byte_time), 4'hF, rdata, response, lost);
  endtask

  // REGISTER SHADOW
  function automatic bit [31:0] field_mask(bit [11:0] address);
    if (address == REG_CONTROL) return 32'h0000_001F;
    if (address == REG_SAF_LIMIT) return 32'h0000_000F;
    if (address == REG_AGE_PERIOD) return 32'h0000_FFFF;
    if (address == REG_MAX_FRAME) return 32'h07FF_07FF;
    if (address == REG_BYTE_TIME) return 32'h0000_01FF;
    if (address >= REG_PORT_CONFIG && address < REG_PORT_CONFIG + 16) return 32'h00FF_7FFF;
    if (address == REG_TABLE_INDEX) return 32'h0000_01FF;
    if (address == REG_TABLE_DATA_LOW || address == REG_TABLE_DATA_HIGH) return 32'hFFFF_FFFF;
    if (address >= REG_GATE_CONTROL && address < REG_GATE_CONTROL + 16) return 32'h0000_1F01;
    if (address >= REG_GATE_ENTRY && address < REG_COUNTER && address[5:2] < GATE_DEPTH) begin
      return 32'h030F_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic bit [31:0] reset_value(bit [11:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_SAF_LIMIT) return 32'h4;
    if (address == REG_MAX_FRAME) return MAX_FRAME_RESET;
    if (address == REG_BYTE_TIME) return BYTE_TIME_RESET;
    if (address >= REG_PORT_CONFIG && address < REG_PORT_CONFIG + 16) return PORT_CONFIG_RESET;
    if (address >= REG_GATE_CONTROL && address < REG_GATE_CONTROL + 16) return GATE_CONTROL_RESET;
    return 32'h0;
  endfunction

  function automatic bit [31:0] shadow_value(bit [11:0] address);
    if (shadow.exists(address)) return shadow[address];
    return reset_value(address);
  endfunction

  function automatic void shadow_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask;
    bit [31:0] value;
    mask = field_mask(address);
    value = shadow_value(address);
    for (int k = 0; k < 4; k++) begin
      if (strobe[k]) value[8 * k +: 8] = data[8 * k +: 8];
    end
    value &= mask;
    if (mask != 0) shadow[address] = value;
    if (address == REG_SAF_LIMIT) model.saf_limit = value[3:0];
    if (address == REG_AGE_PERIOD) model.age_period = value[15:0];
    if (address == REG_MAX_FRAME) model.max_frame = value;
    if (address == REG_BYTE_TIME) model.byte_time = value[8:0];
    if (address >= REG_PORT_CONFIG && address < REG_PORT_CONFIG + 16) begin
      model.port_config[address[3:2]] = value;
    end
    if (address == REG_SAF_LIMIT && value[3:0] == 0) begin
      foreach (model.saf_mode[p]) model.saf_mode[p] = 0;
    end
  endfunction

  function automatic void shadow_reset();
    shadow.delete();
  endfunction

  // TABLE ACCESS
  task automatic table_read(input int way, input int index, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_TABLE_INDEX, {23'h0, 1'(way), 8'(index)});
    reg_write(REG_TABLE_COMMAND, 32'h1);
    reg_read(REG_TABLE_DATA_LOW, low);
    reg_read(REG_TABLE_DATA_HIGH, high);
    value = {high, low};
  endtask

  task automatic table_write(input int way, input int index, input bit [63:0] value);
    reg_write(REG_TABLE_INDEX, {23'h0, 1'(way), 8'(index)});
    reg_write(REG_TABLE_DATA_LOW, value[31:0]);
    reg_write(REG_TABLE_DATA_HIGH, value[63:32]);
    reg_write(REG_TABLE_COMMAND, 32'h2);
    model.address_table.write(way, index, value);
  endtask

  task automatic table_check(input int way, input int index, input string what);
    bit [63:0] value;
    table_read(way, index, value);
    if (!model.address_table.agrees(way, index, value)) begin
      fail($sformatf("table way %0d index %0d (%s): read 0x%016x, expected 0x%016x", way, index,
                     what, value, model.address_table.entry[way][index]));
    end
  endtask

  // Two stations of one index learned close together: each takes its own way, in the order
  // the table served them.
  task automatic check_learned_pair(input swf_frame first, input swf_frame second);
    bit [63:0] found [2];
    bit [63:0] wanted [2];
    int index;
    index = swf_table::hash(first.source, first.vid);
    wanted[0] = swf_table::pack(1, 1, first.ingress, first.vid, first.source);
    wanted[1] = swf_table::pack(1, 1, second.ingress, second.vid, second.source);
    table_read(0, index, found[0]);
    table_read(1, index, found[1]);
    if ((found[0] == wanted[0] && found[1] == wanted[1]) ||
        (found[0] == wanted[1] && found[1] == wanted[0])) begin
      model.address_table.write(0, index, found[0]);
      model.address_table.write(1, index, found[1]);
    end else begin
      fail($sformatf("learns meeting at index %0d: ways hold 0x%016x and 0x%016x, %s",
                     index, found[0], found[1],
                     $sformatf("expected 0x%016x and 0x%016x", wanted[0], wanted[1])));
    end
  endtask

  // COUNTERS
  bit counter_request = 0;
  string counter_where;

  initial begin
    forever begin
      bit [31:0] value [8];
      wait (counter_request);
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int k = 0; k < 8; k++) begin
          reg_read(REG_COUNTER + 12'(32 * port + 4 * k), value[k]);
          if (value[k] < sb.count_low[port][k] || value[k] > sb.count_high[port][k]) begin
            fail($sformatf("%s: counter %s of port %0d is %0d, expected %0d to %0d",
                           counter_where, COUNTER_NAME[k], port, value[k],
                           sb.count_low[port][k], sb.count_high[port][k]));
          end
        end
        if (value[CUT_THROUGH] + value[STORED] < sb.count_low[port][FORWARDED] ||
            value[CUT_THROUGH] + value[STORED] > sb.count_high[port][FORWARDED]) begin
          fail($sformatf("%s: CUT_THROUGH+STORED of port %0d is %0d, expected %0d to %0d",
                         counter_where, port, value[CUT_THROUGH] + value[STORED],
                         sb.count_low[port][FORWARDED], sb.count_high[port][FORWARDED]));
        end
      end
      counter_request = 0;
    end
  end

  task automatic check_counters(input string where);
    counter_where = where;
    counter_request = 1;
    wait (!counter_request);
  endtask

  task automatic check_counters_zero(input string where);
    bit [31:0] value;
    for (int port = 0; port < PORT_COUNT; port++) begin
      for (int k = 0; k < 8; k++) begin
        reg_read(REG_COUNTER + 12'(32 * port + 4 * k), value);
        if (value != 0) begin
          fail($sformatf("%s: counter %s of port %0d is %0d, expected 0", where, COUNTER_NAME[k],
                         port, value));
        end
      end
    end
  endtask

  // Takes the read counters as the new expectation, after a phase whose split was not known.
  task automatic adopt_counters();
    bit [31:0] value;
    for (int port = 0; port < PORT_COUNT; port++) begin
      for (int k = 0; k < 8; k++) begin
        reg_read(REG_COUNTER + 12'(32 * port + 4 * k), value);
        sb.count_low[port][k] = value;
        sb.count_high[port][k] = value;
      end
      sb.count_low[port][FORWARDED] = sb.count_low[port][CUT_THROUGH] + sb.count_low[port][STORED];
      sb.count_high[port][FORWARDED] = sb.count_low[port][FORWARDED];
    end
  endtask

  task automatic check_state_saf();
    bit [31:0] value;
    reg_read(REG_STATE, value);
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (value[9 + p] !== model.saf_mode[p]) begin
        fail($sformatf("STATE.SAF_MODE of port %0d is %b, expected %b", p, value[9 + p],
                       model.saf_mode[p]));
      end
    end
  endtask

  // FRAME HELPERS
  function automatic bit [47:0] home(int port, int number = 0);
    return station(port, 16 * port + number);
  endfunction

  function automatic swf_frame frame_to(int ingress, int egress, int length, int number = 0,
                                        bit has_tag = 0, bit [2:0] pcp = 0, bit [11:0] vid = 0,
                                        bit bad = 0);
    bit [47:0] destination;
    destination = egress < 0 ? BROADCAST : home(egress);
    return make_frame(ingress, destination, home(ingress, number), length, has_tag, pcp, vid, bad);
  endfunction

  task automatic send(input swf_frame frame);
    if (frame.ingress == HOST) host_queue.push_back(frame);
    else rx_queue[frame.ingress].push(frame);
  endtask

  function automatic bit inputs_idle();
    for (int n = 0; n < 3; n++) begin
      if (rx_queue[n].size() > 0 || rx_in_frame[n]) return 0;
    end
    return host_queue.size() == 0 && !host_in_frame;
  endfunction

  function automatic bit outputs_idle();
    return !tx_open[0] && !tx_open[1] && !tx_open[2] && !host_out_open;
  endfunction

  task automatic wait_inputs(input realtime limit = 300_000.0);
    realtime start;
    start = $realtime;
    while (!inputs_idle()) begin
      #50;
      if ($realtime - start > limit) begin
        fail("inputs did not drain");
        return;
      end
    end
  endtask

  // Waits until every frame that has to arrive is out, then settles the rest.
  bit quiet_request = 0;
  realtime quiet_settle;
  realtime quiet_limit;

  initial begin
    forever begin
      realtime start;
      wait (quiet_request);
      wait_inputs();
      start = $realtime;
      while (sb.must_pending() > 0) begin
        #50;
        if ($realtime - start > quiet_limit) begin
          report_pending();
          break;
        end
      end
      #(quiet_settle);
      while (!outputs_idle()) begin
        #50;
        if ($realtime - start > quiet_limit + quiet_settle) begin
          fail("an egress frame did not end");
          break;
        end
      end
      sb.settle();
      quiet_request = 0;
    end
  end

  task automatic wait_quiet(input realtime settle_ns = 2000.0, input realtime limit = 60_000.0);
    quiet_settle = settle_ns;
    quiet_limit = limit;
    quiet_request = 1;
    wait (!quiet_request);
  endtask

  task automatic report_pending();
    for (int egress = 0; egress < PORT_COUNT; egress++) begin
      for (int k = 0; k < sb.pending[egress].size(); k++) begin
        if (sb.pending[egress][k].must) begin
          sb.losses++;
          fail($sformatf("egress %0d: %s never arrived", egress,
                         sb.pending[egress][k].frame.describe()));
        end
      end
    end
  endtask

  // Each port's home station announces itself with a broadcast, one at a time.
  task automatic learn_homes(input int count = 1);
    for (int number = 0; number < count; number++) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        swf_frame frame;
        frame = frame_to(port, -1, 64, number);
        send(frame);
        wait_inputs();
        #1500;
      end
    end
    wait_quiet(1000.0);
  endtask

  function automatic void phase(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // TRANSMIT RESET WATCH
  // Edges count from the sampling edge, the first tx_clk edge that takes a TX_RESET request. A
  // frame may start up to edge TX_LAST_START_EDGE. A frame still open at TX_STOMP_EDGE is
  // stomped there, and valid stays low after it. A frame whose last byte leaves before ends
  // normally and is held to its full length by the scoreboard. The outputs launched at an edge
  // are read at the falling edge after it.
  // A register write is known to have set the request only once it is answered. The first
  // stomp gives the sampling edge, which must lie between the watch's start and the answer, so
  // every edge is recorded first and judged at the end.
  typedef struct packed {
    bit valid;
    bit start;
    bit ending;
    bit error;
  } tx_outputs_t;

  bit tx_request_known = 0;         // the request has certainly reached the transmit domain
  bit tx_watching = 0;
  int tx_watches = 0;
  int tx_watch_stomps = 0;          // open frames the last watch saw stomped

  function automatic tx_outputs_t [2:0] tx_outputs_now();
    tx_outputs_t [2:0] outputs;
    for (int n = 0; n < 3; n++) begin
      outputs[n] = {tx_valid[n] === 1'b1, tx_start[n] === 1'b1, tx_end[n] === 1'b1,
                    tx_error[n] === 1'b1};
    end
    return outputs;
  endfunction

  // Edge of the first stomp on port n, -1 without one.
  function automatic int first_stomp(int n, bit open, tx_outputs_t [2:0] record [$]);
    foreach (record[index]) begin
      tx_outputs_t now;
      now = record[index][n];
      if (!now.valid) continue;
      if (now.start) open = 1;
      if (open && now.ending && now.error) return index;
      if (now.ending) open = 0;
    end
    return -1;
  endfunction

  task automatic watch_tx_reset(input string what);
    bit open_before [3];
    tx_outputs_t [2:0] record [$];      // port n at [n]
    tx_outputs_t [2:0] outputs;
    int known_at;
    int last;
    int sampling;
    int stomp_at;

    outputs = tx_outputs_now();
    for (int n = 0; n < 3; n++) open_before[n] = outputs[n].valid && !outputs[n].ending;

    // record to one edge past the stomp edge
    known_at = -1;
    last = 0;
    for (int index = 0; known_at < 0 || index <= last; index++) begin
      @(posedge tx_clk);
      if (known_at < 0 && tx_request_known) begin
        known_at = index;
        last = index + TX_STOMP_EDGE + 1;
      end
      @(negedge tx_clk);
      record.push_back(tx_outputs_now());
    end

    // sampling edge
    sampling = known_at;
    stomp_at = -1;
    for (int n = 0; n < 3; n++) begin
      int found;
      found = first_stomp(n, open_before[n], record);
      if (found >= 0 && (stomp_at < 0 || found < stomp_at)) stomp_at = found;
    end
    if (stomp_at >= 0) begin
      sampling = stomp_at - TX_STOMP_EDGE;
      if (sampling < 0 || sampling > known_at) begin
        fail($sformatf("first stomp at edge %0d of the watch, sampled outside 0 to %0d (%s)",
                       stomp_at, known_at, what));
        sampling = known_at;
      end
    end

    // each port against the sampling edge
    for (int n = 0; n < 3; n++) begin
      bit open;
      int sent;
      open = open_before[n];
      sent = 0;
      foreach (record[index]) begin
        tx_outputs_t now;
        int after;
        now = record[index][n];
        after = index - sampling;
        if (!now.valid) continue;
        if (after > TX_STOMP_EDGE) begin
          fail($sformatf("tx%0d: valid at edge %0d after the sampling edge (%s)", n, after, what));
        end
        if (now.start) begin
          if (after > TX_LAST_START_EDGE) begin
            fail($sformatf("tx%0d: frame starts at edge %0d after the sampling edge (%s)", n,
                           after, what));
          end
          open = 1;
          sent = 0;
        end
        if (!open) continue;
        if (now.ending && now.error) begin
          open = 0;
          tx_watch_stomps++;
          if (after != TX_STOMP_EDGE) begin
            fail($sformatf("tx%0d: stomp at edge %0d after the sampling edge, not %0d (%s)", n,
                           after, TX_STOMP_EDGE, what));
          end
          continue;
        end
        if (now.ending) open = 0;
        if (after < 0) continue;
        sent++;
        if (sent > TX_STOMP_EDGE) begin
          fail($sformatf("tx%0d: byte %0d from the sampling edge at edge %0d, no stomp (%s)", n,
                         sent, after, what));
        end
      end
      if (open) begin
        fail($sformatf("tx%0d: open frame not stomped at edge %0d after the sampling edge (%s)", n,
                       TX_STOMP_EDGE, what));
      end
    end

    tx_request_known = 0;
    tx_watching = 0;
    tx_watches++;
  endtask

  task automatic start_tx_watch(input string what);
    if (!monitors_on || test_clocks || tx_watching) return;
    tx_watching = 1;
    tx_watch_stomps = 0;
    tx_request_known = 0;
    fork
      watch_tx_reset(what);
    join_none
  endtask

  task automatic wait_tx_watch();
    while (tx_watching) @(tx_watches);
  endtask

  // TRANSMIT DROP
  // A fall of rst_core_n and the lost decision for tx_clk drop the frame in flight. Every
  // transmit pin is 0 within TX_DROP_NS, with no tx_clk edge, and stays 0 until the transmit
  // domain leaves reset, which is no earlier than TX_RELEASE_EDGES edges after the request is
  // released. Apart from a drop, the pins change only at a rising edge of tx_clk.
  realtime tx_rise = 0.0;           // last rising edge of tx_clk
  realtime core_rise = 0.0;         // last rising edge of clk_core
  bit tx_zero [3] = '{1, 1, 1};     // every pin of the port at 0
  realtime tx_zero_since [3];
  bit tx_zeroed_at_edge [3];        // the pins went to 0 at a rising edge of tx_clk
  realtime tx_drop_at = -1.0;       // last drop seen at the pins
  realtime tx_drop_core;            // the clk_core edge before it
  int tx_hold = 0;                  // drops whose pins must still be 0
  int tx_lost_watching = 0;         // stops of tx_clk in which the block may drop the ports
  int lost_drops = 0;

  always @(posedge tx_clk) tx_rise = $realtime;
  always @(posedge clk_core) core_rise = $realtime;

  for (genvar n = 0; n < 3; n++) begin : g_tx_pins
    always @(tx_data[n] or tx_valid[n] or tx_start[n] or tx_end[n] or tx_error[n]) begin
      bit zero;
      bit at_edge;
      zero = {tx_data[n], tx_valid[n], tx_start[n], tx_end[n], tx_error[n]} === 12'h000;
      at_edge = $realtime == tx_rise;
      if (zero && !tx_zero[n]) begin
        tx_zero_since[n] = $realtime;
        tx_zeroed_at_edge[n] = at_edge;
      end
      tx_zero[n] = zero;
      if (monitors_on && !test_clocks) begin
        if (!zero && tx_hold > 0) begin
          fail($sformatf("tx%0d: pins left 0 before the transmit domain left reset", n));
        end else if (!at_edge && !zero) begin
          fail($sformatf("tx%0d: pins changed without a tx_clk edge", n));
        end else if (!at_edge && rst_core_n !== 1'b0 && tx_lost_watching == 0) begin
          fail($sformatf("tx%0d: pins fell to 0 without a tx_clk edge, a core reset or a stop",
                         n));
        end else if (!at_edge) begin
          tx_drop_at = $realtime;
          tx_drop_core = core_rise;
          tx_drops++;
        end
      end
    end
  end

  // Holds the pins at 0 until the clock runs and has given TX_RELEASE_EDGES edges.
  task automatic hold_dropped();
    tx_hold++;
    wait (tx_run);
    repeat (TX_RELEASE_EDGES) @(posedge tx_clk);
    tx_hold--;
  endtask

  task automatic watch_core_drop();
    realtime fall;
    fall = $realtime;
    tx_drops++;
    #(TX_DROP_NS);
    for (int n = 0; n < 3; n++) begin
      if (!tx_zero[n]) begin
        fail($sformatf("tx%0d: pins not at 0 %0.1f ns after rst_core_n fell", n, TX_DROP_NS));
      end else if (tx_zero_since[n] > fall && tx_zeroed_at_edge[n]) begin
        fail($sformatf("tx%0d: pins went to 0 at a tx_clk edge %0.3f ns after rst_core_n fell",
                       n, tx_zero_since[n] - fall));
      end
    end
    tx_hold++;
    wait (rst_core_n === 1'b1);
    tx_hold--;
    hold_dropped();
  endtask

  // A stop runs from the last rising edge of tx_clk to the first one after the bench lets the
  // clock run again. The clock stops low, so its last toggle comes half a period after that
  // edge. The lost decision is registered within LOST_BOUND core cycles of that toggle, a cycle
  // more for the edge that takes it, so a drop may come until then even after the clock is back,
  // and must have come before the clock returns from a longer stop.
  task automatic watch_lost_drop();
    realtime stopped;
    realtime last_edge;
    realtime latest;
    realtime back;
    realtime quiet;
    bit busy;
    bit dropped;

    stopped = $realtime;
    last_edge = tx_rise;
    latest = last_edge + tx_period / 2.0 + (LOST_BOUND + 1) * core_period + TX_DROP_NS;
    busy = !(tx_zero[0] && tx_zero[1] && tx_zero[2]);
    back = -1.0;
    dropped = 0;
    tx_lost_watching++;
    while (back < 0.0 || $realtime <= latest) begin
      bit returned;
      @(posedge clk_core);
      #(TX_DROP_NS);
      returned = back < 0.0 && tx_rise > stopped;
      if (returned) back = tx_rise;

      // the first change of the pins since the stop
      if (!dropped && tx_drop_at > stopped) begin
        dropped = 1;
        lost_drops++;
        quiet = (back >= 0.0 && back < tx_drop_at ? back : tx_drop_at) - last_edge;
        if (quiet < TX_LOST_CYCLES * core_period) begin
          fail($sformatf("tx_clk stop: pins dropped after %0.1f ns without a tx_clk edge, %s",
                         quiet, "before the clock could count as lost"));
        end
        if (tx_drop_at > latest) begin
          fail($sformatf("tx_clk stop: pins dropped %0.1f ns after the last tx_clk edge, %s",
                         tx_drop_at - last_edge, "later than the lost decision may come"));
        end
        if (tx_drop_at - tx_drop_core > TX_DROP_NS) begin
          fail($sformatf("tx_clk stop: pins dropped %0.3f ns after a clk_core edge",
                         tx_drop_at - tx_drop_core));
        end
        for (int n = 0; n < 3; n++) begin
          if (!tx_zero[n] || tx_zero_since[n] > tx_drop_core + TX_DROP_NS) begin
            fail($sformatf("tx%0d: pins not at 0 %0.1f ns after the lost decision", n,
                           TX_DROP_NS));
          end
        end
        fork
          hold_dropped();
        join_none
      end

      // Idle pins show no drop, but after a stop this long one has come.
      if (returned && !dropped && back > latest) begin
        if (busy) begin
          fail($sformatf("tx_clk stopped for %0.1f ns and the open frames were not dropped",
                         back - last_edge));
        end else begin
          fork
            hold_dropped();
          join_none
        end
      end
    end
    tx_lost_watching--;
  endtask

  initial begin
    forever begin
      @(negedge rst_core_n);
      if (monitors_on && !test_clocks) begin
        fork
          watch_core_drop();
        join_none
      end
    end
  end

  initial begin
    forever begin
      @(negedge tx_run);
      if (monitors_on && !test_clocks) begin
        fork
          watch_lost_drop();
        join_none
      end
    end
  end

  // RESET PULSES
  task automatic pulse_core_reset(input realtime length, input bit quiet = 0);
    if (!quiet) phase($sformatf("rst_core_n low for %0.1f ns", length));
    rst_core_n = 0;
    host_abort = 1;
    host_sink_abort = 1;
    sb.core_reset($realtime + length + 600.0);
    shadow_reset();
    #(length);
    rst_core_n = 1;
  endtask

  task automatic pulse_cfg_reset(input realtime length);
    phase($sformatf("rst_cfg_n low for %0.1f ns", length));
    rst_cfg_n = 0;
    #(length);
    rst_cfg_n = 1;
  endtask

  function automatic string signed_text(int value);
    if (value > 0) return $sformatf("+%0d", value);
    return $sformatf("%0d", value);
  endfunction

  // Core cycles from one time to a later one, rounded, with its sign.
  function automatic string cycles_apart(realtime from, realtime to);
    return signed_text(int'($floor((to - from) / core_period + 0.5)));
  endfunction

  // Random offset inside a clock period, kept off the edges.
  function automatic realtime jitter(real period);
    return period * (0.1 + 0.8 * real'(random.range(0, 1000)) / 1000.0);
  endfunction

  // TESTS
  // BACKGROUND TRAFFIC
  // Each ingress sends to its own egress, so no two streams meet and nothing may be lost.
  bit traffic_on = 0;
  int traffic_map [4] = '{1, 2, 3, 0};
  int traffic_min = 64;
  int traffic_max = 600;
  int traffic_idle_max = 40;
  int traffic_tag_percent = 30;

  task automatic pick_cycle(output int next [4]);
    int order [4];
    order = '{0, 1, 2, 3};
    for (int k = 3; k > 0; k--) begin
      int j;
      int t;
      j = random.range(0, k);
      t = order[k];
      order[k] = order[j];
      order[j] = t;
    end
    for (int k = 0; k < 4; k++) next[order[k]] = order[(k + 1) % 4];
  endtask

  function automatic swf_frame traffic_frame(int port, int egress, int length);
    bit has_tag;
    bit [2:0] pcp;
    bit [11:0] vid;
    has_tag = random.chance(traffic_tag_percent);
    pcp = 3'(random.range(0, 7));
    vid = random.chance(50) ? 12'd0 : model.default_vid(port);
    return frame_to(port, egress, length, 0, has_tag, pcp, vid);
  endfunction

  task automatic traffic_source(input int port);
    while (traffic_on) begin
      bit empty;
      swf_frame frame;
      empty = port == HOST ? host_queue.size() == 0 : rx_queue[port].size() == 0;
      if (empty) begin
        frame = traffic_frame(port, traffic_map[port], random.range(traffic_min, traffic_max));
        frame.idle_before = 20 + random.range(0, traffic_idle_max);
        send(frame);
      end
      #(40.0);
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1;
    for (int p = 0; p < PORT_COUNT; p++) begin
      fork
        automatic int port = p;
        traffic_source(port);
      join_none
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    #(100.0);
  endtask

  task automatic drop_queued();
    for (int n = 0; n < 3; n++) rx_queue[n].clear();
    host_queue.delete();
  endtask

  // WORKLOAD
  task automatic test_workload();
    int next [4];
    int frames;
    realtime start;
    real decision;
    int cycles;
    frames = 44;

    pick_cycle(next);
    $display("workload: ingress 0 to 3 send to egress %0d %0d %0d %0d", next[0], next[1], next[2],
             next[3]);
    learn_homes();

    start = $realtime + 100.0;
    for (int k = 0; k < frames; k++) begin
      for (int p = 0; p < 3; p++) begin
        swf_frame frame;
        frame = traffic_frame(p, next[p], 64);
        send(frame);
      end
      begin
        swf_frame frame;
        frame = traffic_frame(HOST, next[HOST], 64);
        frame.not_before = start + k * 672.0;
        send(frame);
      end
    end
    wait_quiet(1500.0);
    check_counters("workload");
    if (sb.count_high[0][DROPS] + sb.count_high[1][DROPS] + sb.count_high[2][DROPS] +
        sb.count_high[3][DROPS] != 0) fail("workload: a frame was allowed to drop");

    if (sb.latency_samples == 0) begin
      fail("workload: no cut-through frame between line ports");
      return;
    end

    // the whole latency from byte 15 in to the first byte out bounds the decision from above
    decision = sb.worst_any_latency / core_period;
    cycles = int'($ceil(decision - 1.0e-6));
    $display("workload: %0d line-to-line samples, worst latency %0.3f ns", sb.latency_samples,
             sb.worst_latency);
    $display("workload: %0d cut-through samples in all, worst latency %0.3f ns",
             sb.any_latency_samples, sb.worst_any_latency);
    $display("FIGURE decision_cycles %0d", cycles);
    if (cycles > decision_bound) begin
      fail($sformatf("decision takes %0d core cycles, above %0d", cycles, decision_bound));
    end
  endtask

  // LATENCY
  // Byte 15 is captured on all three line ports at one edge, and the host's transfer holding
  // byte 15 is swept across it, so that in some rounds all four look-ups meet. The sweep
  // reaches over five core cycles past the meeting on either side, for stages added later.
  task automatic test_latency();
    int next [4];
    real worst;
    int rounds;
    rounds = 24;

    learn_homes();
    for (int round = 0; round < rounds; round++) begin
      realtime start;
      int offset;
      real round_worst;
      swf_frame frames [4];
      offset = round - 9;
      pick_cycle(next);
      start = $realtime + 50.0 + jitter(rx_period[0]);
      for (int p = 0; p < 3; p++) begin
        frames[p] = frame_to(p, next[p], 64 + random.range(0, 64));
        frames[p].not_before = start;
        send(frames[p]);
      end
      frames[HOST] = frame_to(HOST, next[HOST], 64 + random.range(0, 64));
      frames[HOST].not_before = start + 16 * rx_period[0] - 4 * core_period + offset * core_period;
      send(frames[HOST]);
      wait_quiet(300.0);

      // offset reached, from the line ports' byte 15 to the host's
      round_worst = 0.0;
      foreach (frames[p]) begin
        if (frames[p].seen && frames[p].t_out < frames[p].t_end &&
            frames[p].t_out - frames[p].t_byte15 > round_worst) begin
          round_worst = frames[p].t_out - frames[p].t_byte15;
        end
      end
      $display("latency: host byte 15 %s core cycles from the line ports', worst %0.1f ns",
               cycles_apart(frames[0].t_byte15, frames[HOST].t_byte15), round_worst);
    end
    check_counters("latency");
    if (sb.latency_samples < rounds * 2) begin
      fail($sformatf("latency: only %0d cut-through samples", sb.latency_samples));
    end
    worst = sb.worst_latency;
    $display("latency: %0d samples, worst %0.3f ns", sb.latency_samples, worst);
    $display("FIGURE cut_through_ns %0d", int'($ceil(worst)));
    if (worst > CUT_THROUGH_NS) begin
      fail($sformatf("cut-through latency %0.3f ns above %0.0f ns", worst, CUT_THROUGH_NS));
    end

    test_scan_mode();
  endtask

  // SCAN MODE
  // With scan_mode high every clock root takes clk_core and the synchronized resets stay
  // released. The port clock pins are held, so a port clock monitor that still sees its clock
  // sees the test clock. No frames are sent, because the word gates of the crossing buffers are
  // open in this mode and forwarding is not defined there.
  task automatic test_scan_mode();
    bit [31:0] value;
    bit [31:0] frames;
    bit reached;

    phase("scan mode with the test clock");
    wait_quiet(500.0);
    reg_write(REG_SAF_LIMIT, 32'h9);
    reg_read(REG_COUNTER + 12'(4 * FRAMES_IN), frames);
    @(negedge clk_core);
    #(1.0);
    scan_mode = 1;
    test_clocks = 1;
    foreach (rx_run[n]) rx_run[n] = 0;
    tx_run = 0;
    cfg_run = 0;
    #(400.0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "in scan mode");
    reg_expect(REG_STATE, 32'h0, 32'h0000_01FF, "in scan mode, port clock pins held");

    // the stop handshake runs on the ungated transmit root
    reg_write(REG_CONTROL, 32'h1);
    poll_stopped(1, 2000.0, reached);
    if (!reached) fail("scan mode: TX_STOPPED not set on the test clock");
    reg_write(REG_CONTROL, 32'h0);
    poll_stopped(0, 2000.0, reached);
    if (!reached) fail("scan mode: TX_STOPPED still set after TX_STOP was cleared");

    // reset pins low without effect
    rst_core_n = 0;
    rst_cfg_n = 0;
    #(16 * core_period);
    rst_cfg_n = 1;
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "rst_core_n low in scan mode");
    reg_expect(REG_SAF_LIMIT, 32'h9, 32'hFFFF_FFFF, "rst_core_n low in scan mode");
    reg_expect(REG_STATE, 32'h0, 32'h0000_01FF, "rst_core_n low in scan mode");
    rst_core_n = 1;
    reg_expect(REG_COUNTER + 12'(4 * FRAMES_IN), frames, 32'hFFFF_FFFF,
               "after resets in scan mode");

    // back to functional mode, then a full reset
    foreach (rx_run[n]) rx_run[n] = 1;
    tx_run = 1;
    cfg_run = 1;
    @(negedge clk_core);
    #(1.0);
    test_clocks = 0;
    scan_mode = 0;
    rst_cfg_n = 0;
    pulse_core_reset(8 * core_period);
    rst_cfg_n = 1;
    #(1000.0);
    reg_expect(REG_SAF_LIMIT, 32'h4, 32'hFFFF_FFFF, "after scan mode and a full reset");
    program_byte_time();
    for (int p = 0; p < 3; p++) begin
      send(frame_to(p, (p + 1) % 3, 100));
      wait_inputs();
    end
    wait_quiet(500.0);
    check_counters("after scan mode");
  endtask

  // FORWARDING
  task automatic test_forwarding();
    swf_frame frame;
    swf_frame held;
    swf_frame dropped;
    bit [47:0] multicast;
    bit [47:0] unknown;
    bit [47:0] vlan_station;
    int sizes [8] = '{16, 17, 31, 63, 65, 129, 1001, 2048};
    multicast = 48'h0100_5E00_0001;
    unknown = station(0, 200);
    vlan_station = station(2, 40);

    learn_homes(2);

    phase("unicast between every pair");
    for (int shift = 1; shift < 4; shift++) begin
      for (int p = 0; p < PORT_COUNT; p++) begin
        frame = frame_to(p, (p + shift) % 4, random.range(64, 300), 1, random.chance(50),
                         3'(random.range(0, 7)), random.chance(50) ? 12'd0 : 12'd1);
        send(frame);
      end
      wait_quiet(500.0);
    end

    phase("filtered, unknown and multicast");
    for (int p = 0; p < PORT_COUNT; p++) begin
      frame = make_frame(p, home(p, 1), home(p), 80);
      send(frame);
      wait_inputs();
      #(600.0);
      frame = make_frame(p, unknown, home(p), 90 + p);
      send(frame);
      wait_inputs();
      #(600.0);
      frame = make_frame(p, multicast, home(p), 100 + p, 1, 3'd5, 12'd0);
      send(frame);
      wait_inputs();
      #(900.0);
    end
    wait_quiet(500.0);

    phase("VLANs");
    frame = make_frame(2, home(0), vlan_station, 120, 1, 3'd0, 12'd5);
    send(frame);
    wait_quiet(500.0);
    frame = make_frame(0, vlan_station, home(0), 120, 1, 3'd0, 12'd5);
    send(frame);
    wait_quiet(500.0);
    frame = make_frame(0, vlan_station, home(0), 121);
    send(frame);
    wait_quiet(500.0);
    frame = make_frame(1, vlan_station, home(1), 122, 1, 3'd2, 12'd0);
    send(frame);
    wait_quiet(500.0);
    frame = make_frame(1, home(2), home(1), 122, 1, 3'd2, 12'd0);
    send(frame);
    wait_quiet(500.0);
    reg_write(REG_PORT_CONFIG + 4, 32'h00C0_0005);
    frame = make_frame(1, vlan_station, home(1, 3), 123);
    send(frame);
    wait_quiet(500.0);
    frame = make_frame(3, home(1, 3), home(3), 124, 1, 3'd1, 12'd5);
    send(frame);
    wait_quiet(500.0);
    reg_write(REG_PORT_CONFIG + 4, PORT_CONFIG_RESET);

    phase("traffic class seen through a shut gate");
    reg_write(REG_GATE_ENTRY + 12'(64 * 2), {6'b0, 1'b0, 1'b1, 4'h0, 20'hFFFFF});
    reg_write(REG_GATE_CONTROL + 8, 32'h0000_0101);
    #(200.0);
    frame = make_frame(0, home(2), home(0), 70);
    send(frame);
    wait_quiet(300.0);
    held = make_frame(0, home(2), home(0), 71, 1, 3'd7, 12'd1);
    send(held);
    wait_inputs();
    #(300.0);
    reg_write(REG_PORT_CONFIG, 32'h0040_0001);
    frame = make_frame(0, home(2), home(0), 72, 1, 3'd7, 12'd1);
    send(frame);
    wait_inputs();
    #(600.0);
    reg_write(REG_PORT_CONFIG, 32'h0040_6001);
    dropped = make_frame(0, home(2), home(0), 73);
    dropped.drop_expected = 1;
    send(dropped);
    wait_inputs();
    #(3000.0);
    if (held.seen) fail("forwarding: a scheduled frame left through a shut gate");
    if (!frame.seen) fail("forwarding: best-effort frame with PCP 7 did not pass");
    reg_write(REG_GATE_CONTROL + 8, GATE_CONTROL_RESET);
    wait_quiet(500.0);
    if (!held.seen) fail("forwarding: held frame did not leave after the gate opened");
    reg_write(REG_PORT_CONFIG, PORT_CONFIG_RESET);
    reg_write(REG_GATE_ENTRY + 12'(64 * 2), 32'h0);

    phase("line-rate maximum frames cut through");
    for (int k = 0; k < 3; k++) begin
      frame = frame_to(0, 1, 1522, 0, 1, 3'd0, 12'd1);
      frame.idle_before = 20;
      send(frame);
    end
    wait_quiet(500.0);
    check_counters("forwarding, line-rate maximum frames");

    phase("host frames of every tail length");
    host_ready_mode = 1;
    host_ready_percent = 60;
    for (int k = 0; k < 8; k++) begin
      frame = frame_to(HOST, k % 3, 60 + k * 37 + k % 4, 0, k[0], 3'(k), 12'd0);
      send(frame);
      wait_quiet(200.0);
    end
    frame = frame_to(HOST, -1, 333);
    send(frame);
    frame = make_frame(HOST, unknown, home(3), 161);
    send(frame);
    wait_quiet(500.0);

    phase("receive gaps on frames to the host");
    for (int k = 0; k < 3; k++) begin
      frame = frame_to(k, HOST, 150 + 50 * k);
      frame.gap_after.push_back(20 + 10 * k);
      frame.gap_cycles.push_back(3 + k);
      frame.gap_after.push_back(100);
      frame.gap_cycles.push_back(1);
      send(frame);
      wait_quiet(300.0);
    end
    host_ready_mode = 0;

    phase("smallest to largest switched frames");
    foreach (sizes[k]) begin
      frame = frame_to(2, 0, sizes[k], 0, k == 2, 3'd0, 12'd1);
      send(frame);
      wait_quiet(300.0);
    end
    check_counters("forwarding");
  endtask

  // HOST OUTPUT STALL
  task automatic test_host_stall();
    swf_frame frame;
    learn_homes();
    for (int round = 0; round < 2; round++) begin
      frame = frame_to(0, -1, 1000 - 300 * round);
      send(frame);
      frame = frame_to(0, -1, 900);
      send(frame);
      frame = frame_to(0, -1, 64);
      send(frame);
      wait (rx_in_frame[0]);
      #(150.0 + 200.0 * round);
      host_ready_mode = 2;
      #(1000.0);
      host_ready_mode = 0;
      wait_quiet(1000.0);
    end

    // host output at a random pace under line-rate traffic to it
    host_ready_mode = 1;
    host_ready_percent = 40;
    for (int k = 0; k < 6; k++) begin
      frame = frame_to(k % 3, HOST, random.range(64, 700));
      send(frame);
      wait_inputs();
      #(2000.0);
    end
    wait_quiet(1000.0);
    host_ready_mode = 0;
    check_counters("host_stall");

    // a transfer held by the host is dropped by a core reset, and tvalid stays low after it
    phase("core reset while the host holds a transfer");
    host_ready_mode = 2;
    frame = frame_to(1, HOST, 400);
    send(frame);
    wait (host_out_tvalid_sampled === 1'b1);
    #(10 * core_period + jitter(core_period));
    drop_queued();
    pulse_core_reset(8 * core_period);
    repeat (40) begin
      @(negedge clk_core);
      if (host_out_tvalid !== 1'b0) begin
        fail("host out: tvalid high after a core reset");
        break;
      end
    end
    host_ready_mode = 0;
    #(1500.0);
    program_byte_time();
    wait_quiet(500.0);
    for (int k = 0; k < 3; k++) begin
      send(frame_to(k, HOST, 100 + 7 * k));
      wait_inputs();
    end
    wait_quiet(500.0);
    check_counters("host_stall, after a core reset");

    // words of a host frame cut by a core reset must not come back as a frame
    // The reset falls from 4 to 14 core cycles into the frame, to cover stages added later.
    phase("core reset early in a host frame");
    for (int k = 0; k < 6; k++) begin
      bit [31:0] frames;
      send(frame_to(HOST, 1, 300));
      wait (host_in_frame);
      repeat (4 + 2 * k) @(posedge clk_core);
      #(jitter(core_period));
      pulse_core_reset(8 * core_period);
      #(800.0);
      reg_read(REG_COUNTER + 12'(32 * HOST + 4 * FRAMES_IN), frames);
      if (frames != 0) begin
        fail($sformatf("host_stall: FRAMES_IN of port 3 is %0d after a reset %0d cycles into a frame",
                       frames, 4 + 2 * k));
      end
      program_byte_time();
    end
    $display("host_stall: core resets 4 to 14 core cycles into a host frame, none came back");
    for (int k = 0; k < 3; k++) begin
      send(frame_to(HOST, k, 100 + k));
      wait_inputs();
    end
    wait_quiet(500.0);
    check_counters("host_stall, after resets early in host frames");
  endtask

  // HOST INPUT GAP AND HOLD-OFF
  int host_held_cycles = 0;
  always @(posedge clk_core) begin
    if (host_in_tvalid && host_in_tready_sampled === 1'b0) host_held_cycles <= host_held_cycles + 1;
  end

  // Host frames of 1,522 bytes and of the largest size cut through to each line port with tvalid
  // held high. host_in_tready takes a byte no slower than tx_clk + 100 ppm and at most 0.56%
  // faster than tx_clk - 100 ppm, past the words taken at the start, so each frame leaves whole
  // and unstomped.
  task automatic host_cut_through();
    real slowest;
    real fastest;
    slowest = 7.9992;
    fastest = 8.0008 / 1.0056;
    phase("largest host frames cut through to every line port");
    for (int k = 0; k < 6; k++) begin
      swf_frame frame;
      int egress;
      int length;
      int measured;
      real pace;
      real margin;
      string outcome;
      egress = k % 3;
      length = k < 3 ? 1522 : 2048;
      frame = frame_to(HOST, egress, length);
      frame.cut_expected = 1;
      send(frame);
      wait_quiet(1000.0, 100_000.0);

      // bytes from the start of transfer 16 to the start of the last
      measured = 4 * ((length + 3) / 4 - 17);
      pace = (host_pace_to - host_pace_from) / measured;
      margin = 2.0 * core_period / measured;
      if (!frame.seen) outcome = "lost";
      else if (frame.t_out < frame.t_end) outcome = "cut through";
      else outcome = "stored";
      $display("host_gap: %0d-byte host frame to tx%0d %s, taken at %0.4f ns a byte", length,
               egress, outcome, pace);
      if (frame.seen && (pace > slowest + margin || pace < fastest - margin)) begin
        fail($sformatf("host_gap: %0d-byte host frame to tx%0d taken at %0.4f ns a byte, %s",
                       length, egress, pace, "outside 7.9560 to 7.9992 ns"));
      end
    end
    check_counters("host_gap, largest host frames");
  endtask

  task automatic test_host_gap();
    swf_frame frame;
    swf_frame long_frame;
    bit [31:0] breaks;

    learn_homes();
    host_cut_through();

    phase("host gap in a cut-through frame");
    frame = frame_to(HOST, 0, 1518);
    frame.stomp_expected = 1;
    host_gap_after_beat = 50;
    host_gap_length = 134;
    send(frame);
    wait_quiet(1000.0);
    host_gap_after_beat = -1;
    sb.count(HOST, RULE_BREAKS, 1);
    frame = frame_to(HOST, 0, 300);
    send(frame);
    wait_quiet(500.0);
    check_counters("host_gap, gap in a cut-through frame");

    phase("host gap in a stored frame");
    long_frame = frame_to(2, 1, 1200);
    send(long_frame);
    wait (rx_in_frame[2] && rx_index[2] > 100);
    frame = frame_to(HOST, 1, 400);
    host_gap_after_beat = 20;
    host_gap_length = 40;
    send(frame);
    wait_quiet(1000.0);
    host_gap_after_beat = -1;
    sb.count(HOST, RULE_BREAKS, 1);
    check_counters("host_gap, gap in a stored frame");

    phase("host held off, nothing lost");
    host_held_cycles = 0;
    for (int k = 0; k < 3; k++) begin
      frame = frame_to(HOST, 0, 1518);
      frame.idle_before = 0;
      send(frame);
    end
    wait_quiet(1000.0);
    if (host_held_cycles == 0) fail("host_gap: host_in_tready never held the host off");
    for (int k = 0; k < 3; k++) begin
      frame = frame_to(HOST, -1, 700, 0, 1, 3'd7, 12'd1);
      frame.idle_before = 0;
      send(frame);
    end
    wait_quiet(1000.0);
    check_counters("host_gap");
    reg_read(REG_COUNTER + 12'(32 * HOST + 4 * RULE_BREAKS), breaks);
    if (breaks != 2) fail($sformatf("host_gap: RULE_BREAKS of port 3 is %0d, expected 2", breaks));
  endtask

  // TRANSMIT STOP
  task automatic poll_stopped(input bit expected, input realtime limit, output bit reached);
    bit [31:0] value;
    realtime start;
    start = $realtime;
    reached = 0;
    while ($realtime - start < limit) begin
      reg_read(REG_STATE, value);
      if (value[0] && !outputs_idle_line()) begin
        fail("TX_STOPPED set while a line port sends a frame");
      end
      if (value[0] == expected) begin
        reached = 1;
        return;
      end
    end
  endtask

  function automatic bit outputs_idle_line();
    return !tx_open[0] && !tx_open[1] && !tx_open[2];
  endfunction

  task automatic set_store_only(input bit value);
    for (int e = 0; e < 3; e++) sb.store_only[e] = value;
  endtask

  task automatic stop_and_restart(input realtime hold);
    bit reached;
    set_store_only(1);
    for (int e = 0; e < 3; e++) sb.disturb_egress(e, 0);
    reg_write(REG_CONTROL, 32'h1);
    poll_stopped(1, 40_000.0, reached);
    if (!reached) begin
      fail("TX_STOPPED not set");
    end else begin
      if (!outputs_idle_line()) fail("TX_STOPPED set with a frame on the wire");
      stop_watch = 1;
      #(hold);
    end
    stop_watch = 0;
    reg_write(REG_CONTROL, 32'h0);
    poll_stopped(0, 2000.0, reached);
    if (!reached) fail("TX_STOPPED still set after TX_STOP was cleared");
    set_store_only(0);

    // frames stored during the stop drain first, and a frame meeting a full buffer is dropped
    for (int e = 0; e < 3; e++) sb.disturb_egress(e, $realtime + 8000.0);
  endtask

  task automatic test_tx_stop();
    swf_frame frame;
    swf_frame late;
    bit reached;
    bit [31:0] value;
    int left_before;
    int left_after;
    left_before = 0;
    left_after = 0;

    learn_homes();

    phase("stops at random points of frames");
    traffic_map = '{1, 2, 3, 0};
    traffic_min = 64;
    traffic_max = 700;
    traffic_start();
    for (int k = 0; k < 5; k++) begin
      #(500.0 + real'(random.range(0, 3000)));
      stop_and_restart(1000.0 + real'(random.range(0, 1000)));
    end
    traffic_stop();
    wait_quiet(2000.0);
    if (sb.delivered_error[0] + sb.delivered_error[1] + sb.delivered_error[2] != 0) begin
      fail("tx_stop: a line frame was stomped");
    end
    adopt_counters();

    phase("stop right after a cut-through grant");
    for (int k = 0; k < 10; k++) begin
      realtime stopped_at;
      realtime asked;
      frame = frame_to(0, 1, 300);
      send(frame);
      wait (rx_in_frame[0] && rx_index[0] >= 4 + 4 * k);
      #(jitter(core_period));
      reg_write(REG_CONTROL, 32'h1);
      asked = $realtime;
      poll_stopped(1, 40_000.0, reached);
      stopped_at = $realtime;
      if (!reached) fail("tx_stop: TX_STOPPED not set after a granted frame");
      else begin
        stop_watch = 1;
        #(300.0);
      end
      stop_watch = 0;
      reg_write(REG_CONTROL, 32'h0);
      wait_quiet(500.0);
      if (frame.seen && frame.t_out < stopped_at) left_before++;
      else left_after++;
      if (frame.seen && frame.t_out < stopped_at) begin
        $display("tx_stop: TX_STOP answered %s core cycles from byte 15, the frame left before the stop",
                 cycles_apart(frame.t_byte15, asked));
      end else begin
        $display("tx_stop: TX_STOP answered %s core cycles from byte 15, the frame left after the restart",
                 cycles_apart(frame.t_byte15, asked));
      end
    end
    $display("tx_stop: the frame left before the stop %0d times and after the restart %0d times",
             left_before, left_after);
    if (left_before == 0 || left_after == 0) fail("tx_stop: the stop did not meet the grant");

    phase("stop around a stored-frame start");
    for (int k = 0; k < 4; k++) begin
      frame = frame_to(2, 1, 500);
      late = frame_to(0, 1, 200);
      send(frame);
      wait (rx_in_frame[2] && rx_index[2] > 40);
      send(late);
      wait (tx_open[1] && tx_bytes[1].size() >= 380 + 6 * k);
      #(jitter(8.0));
      reg_write(REG_CONTROL, 32'h1);
      poll_stopped(1, 40_000.0, reached);
      if (!reached) fail("tx_stop: TX_STOPPED not set around a stored start");
      stop_watch = reached;
      #(500.0);
      stop_watch = 0;
      reg_write(REG_CONTROL, 32'h0);
      wait_quiet(500.0);
    end

    phase("stop abandoned");
    frame = frame_to(0, 1, 1522);
    send(frame);
    wait (tx_open[1] && tx_bytes[1].size() > 300);
    reg_write(REG_CONTROL, 32'h1);
    #(200.0);
    reg_write(REG_CONTROL, 32'h0);
    reg_read(REG_STATE, value);
    if (value[0]) fail("tx_stop: TX_STOPPED set while a frame was open");
    wait_quiet(500.0);
    #(1000.0);
    reg_read(REG_STATE, value);
    if (value[0]) fail("tx_stop: TX_STOPPED set after the stop was abandoned");
    for (int p = 0; p < 3; p++) begin
      frame = frame_to(p, (p + 1) % 3, 200);
      send(frame);
    end
    wait_quiet(500.0);
    check_counters("tx_stop");

    // The transmit reset opens the stopped gate while it lasts, and the stop returns after it.
    // A core reset clears TX_STOP, so the clock runs again.
    phase("stop with a transmit reset and a core reset");
    reg_write(REG_CONTROL, 32'h1);
    poll_stopped(1, 5000.0, reached);
    if (!reached) fail("tx_stop: TX_STOPPED not set on an idle fabric");
    stop_watch = 1;
    reg_write(REG_CONTROL, 32'h11);
    poll_stopped(0, 2000.0, reached);
    if (!reached) fail("tx_stop: TX_STOPPED still set while the transmit domain is in reset");
    reg_expect(REG_STATE, 32'h100, 32'h101, "TX_STOP with TX_RESET");
    reg_write(REG_CONTROL, 32'h1);
    poll_stopped(1, 5000.0, reached);
    if (!reached) fail("tx_stop: TX_STOPPED not set again after the transmit reset");
    pulse_core_reset(8 * core_period);
    stop_watch = 0;
    #(1000.0);
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "after a core reset in a stop");
    reg_expect(REG_STATE, 32'h0, 32'h0000_01FF, "after a core reset in a stop");
    program_byte_time();
    for (int p = 0; p < 3; p++) begin
      send(frame_to(p, (p + 1) % 3, 150 + p));
      wait_inputs();
    end
    wait_quiet(500.0);
    check_counters("tx_stop, after a core reset in a stop");
  endtask

  // CONTENTION
  // Egress 1 runs a list whose entry 0 keeps the scheduled gate shut for a known time after
  // cycle_start, so a stored scheduled frame is released in a known cycle.
  task automatic pulse_cycle_start(output realtime when);
    @(posedge clk_core);
    #(jitter(core_period));
    cycle_start = 1;
    when = $realtime;
    #(3 * core_period);
    cycle_start = 0;
  endtask

  task automatic test_contention();
    swf_frame stored;
    swf_frame rival;
    realtime restart;
    realtime open_time;
    int closed_cycles;
    closed_cycles = 260;

    learn_homes();
    reg_write(REG_GATE_ENTRY + 12'(64 * 1) + 0, {6'b0, 1'b0, 1'b1, 4'h0, 20'(closed_cycles)});
    reg_write(REG_GATE_ENTRY + 12'(64 * 1) + 4, {6'b0, 1'b1, 1'b1, 4'h0, 20'hFFFFF});
    reg_write(REG_GATE_CONTROL + 4, 32'h0000_0201);

    // The rival's look-up is swept across the cycle in which the scheduled gate opens, with over
    // five core cycles to spare on either side for stages added later. A best-effort rival cannot
    // cut through in the short entry 0, and from the opening on the stored scheduled frame wins,
    // so it is always stored and leaves second. A scheduled rival finds its class buffer holding
    // the stored frame and is dropped.
    for (int k = 0; k < 15; k++) begin
      int offset;
      bit scheduled_rival;
      scheduled_rival = k >= 12;
      offset = scheduled_rival ? 3 * (k - 12) - 8 : 2 * k - 14;
      pulse_cycle_start(restart);
      open_time = restart + closed_cycles * core_period;
      stored = frame_to(0, 1, 90 + 4 * k, 0, 1, 3'd7, 12'd1);
      stored.stored_expected = 1;
      send(stored);
      rival = frame_to(2, 1, 120, 0, scheduled_rival, 3'd7, 12'd1);
      rival.not_before = open_time - 16 * rx_period[2] - 60.0 + offset * core_period;
      if (scheduled_rival) rival.drop_expected = 1;
      else rival.stored_expected = 1;
      send(rival);
      wait_quiet(1500.0);
      if (!stored.seen) fail("contention: stored scheduled frame lost");
      else if (stored.t_out < open_time) begin
        fail($sformatf("contention: stored frame left at %0.1f ns, gate opened at %0.1f ns",
                       stored.t_out, open_time));
      end
      if (!scheduled_rival) begin
        if (!rival.seen) fail("contention: best-effort rival lost");
        else if (stored.seen && rival.t_out < stored.t_out) begin
          fail("contention: best-effort rival went ahead of the stored scheduled frame");
        end
      end
      if (scheduled_rival) begin
        $display("contention: scheduled rival's byte 15 %s core cycles from the opening",
                 cycles_apart(open_time, rival.t_byte15));
      end else begin
        $display("contention: best-effort rival's byte 15 %s core cycles from the opening",
                 cycles_apart(open_time, rival.t_byte15));
      end
    end
    reg_write(REG_GATE_CONTROL + 4, GATE_CONTROL_RESET);
    adopt_counters();

    phase("three ingress ports meeting on one egress");
    for (int k = 0; k < 12; k++) begin
      realtime start;
      swf_frame first;
      swf_frame second;
      swf_frame third;
      string reached;
      start = $realtime + 100.0;
      first = frame_to(0, 2, 200 + k);
      second = frame_to(1, 2, 180 + k);
      third = frame_to(HOST, 2, 150 + k);
      first.not_before = start;
      second.not_before = start + (k % 4) * 2.0;
      third.not_before = start + 16 * rx_period[1] + (k - 6) * core_period;
      first.droppable = 1;
      second.droppable = 1;
      third.droppable = 1;
      send(first);
      send(second);
      send(third);
      wait_quiet(1000.0);
      if (!third.seen) fail("contention: host frame lost");
      reached = "host";
      if (second.seen) reached = {"port 1, ", reached};
      if (first.seen) reached = {"port 0, ", reached};
      $display("contention: host byte 15 %s core cycles from port 0's, %s reached egress 2",
               cycles_apart(first.t_byte15, third.t_byte15), reached);
    end
    check_counters("contention");

    // Without a rising edge there is no restart, and the list starts with its ENABLE write.
    phase("cycle_start held high across a core reset");
    cycle_start = 1;
    #(10 * core_period);
    pulse_core_reset(8 * core_period);
    #(1000.0);
    program_byte_time();
    table_write(0, swf_table::hash(home(1), 12'd1), swf_table::pack(1, 1, 1, 12'd1, home(1)));
    reg_write(REG_GATE_ENTRY + 12'(64 * 1) + 0, {6'b0, 1'b0, 1'b1, 4'h0, 20'(closed_cycles)});
    reg_write(REG_GATE_ENTRY + 12'(64 * 1) + 4, {6'b0, 1'b1, 1'b1, 4'h0, 20'hFFFFF});
    begin
      realtime enable_from;
      realtime enable_to;
      stored = frame_to(0, 1, 90, 0, 1, 3'd7, 12'd1);
      stored.stored_expected = 1;
      enable_from = $realtime;
      reg_write(REG_GATE_CONTROL + 4, 32'h0000_0201);
      enable_to = $realtime;
      send(stored);
      wait_quiet(1000.0);
      if (!stored.seen) fail("contention: frame behind a gate enabled after the reset lost");
      else if (stored.t_out < enable_from + closed_cycles * core_period ||
               stored.t_out > enable_to + closed_cycles * core_period + 1500.0) begin
        fail($sformatf("contention: list enabled at %0.1f to %0.1f ns, frame out at %0.1f ns",
                       enable_from, enable_to, stored.t_out));
      end
    end
    cycle_start = 0;
    reg_write(REG_GATE_CONTROL + 4, GATE_CONTROL_RESET);
    check_counters("contention, cycle_start across a core reset");
  endtask

  // GATES
  // The windows of each line egress's list, from the last cycle_start edge.
  swf_gate_plan gate_plans [3];

  task automatic plan_windows(input int egress, input realtime restart, input int first [],
                              input int intervals [], input bit open [][2],
                              input realtime horizon);
    if (gate_plans[egress] == null) gate_plans[egress] = new();
    gate_plans[egress].plan(restart, first, intervals, open, horizon, core_period);
  endtask

  // A frame on the wire from the launch of its first byte to one tx_clk period after its last.
  function automatic bit check_window(int egress, swf_frame frame);
    return gate_plans[egress].check(frame, frame.t_out,
                                    frame.t_out + frame.data.size() * tx_period);
  endfunction

  // A frame granted by the list before a restart may still leave up to the restart bound, the
  // grant bound and the transmit stages after the cycle_start edge.
  function automatic realtime after_restart(realtime restart);
    return restart + (RESTART_BOUND + GRANT_BOUND) * core_period + 7 * tx_period;
  endfunction

  swf_frame gate_frames [$];

  task automatic check_gate_frames(input realtime valid_from);
    int checked;
    checked = 0;
    foreach (gate_frames[k]) begin
      swf_frame frame;
      frame = gate_frames[k];
      if (frame.seen && frame.t_out >= valid_from) begin
        void'(check_window(0, frame));
        checked++;
      end
    end
    $display("gates: %0d of %0d frames checked against the windows, restart delay %s", checked,
             gate_frames.size(), gate_plans[0].delay_text());
    if (checked < gate_frames.size() / 3) fail("gates: too few frames left to check the windows");
    gate_frames.delete();
  endtask

  // WINDOW EDGE
  // Each line egress runs a list of one long window open to one class and a short closed entry,
  // all from one cycle_start edge. Once a period a frame of the class's MAX_FRAME bytes comes in,
  // timed so that the time left at its byte 15 is a chosen number of core cycles above or below
  // F(MAX_FRAME + 42) + 11. Whatever cuts through must leave its last byte before its window
  // closes. Far below the figure a frame can only cut through if the check is too loose, and
  // from the cut-through latency and two cycles above it the frame must cut through. Between
  // these the offsets are two cycles apart, which spans every point at which a design within
  // the bounds may sample the time left. The frames carry a bad FCS, so that one that is stored
  // is discarded and leaves the egress free for the next period.
  task automatic test_window_edge();
    int egress_class [3];
    int egress_bytes [3];
    int source [3];
    int threshold [3];
    int window [3];
    int period [3];
    int placed [3];
    int closed;
    int must_cut;
    int trials;
    realtime restart;
    int trial_egress [$];           // every trial, earliest arrival first on each egress
    int trial_offset [$];
    swf_frame trial_frame [$];
    realtime trial_end [$];

    // egress 0 takes scheduled frames of 512 bytes, egresses 1 and 2 best-effort ones of 1,522
    egress_class = '{1, 0, 0};
    egress_bytes = '{512, 1522, 1522};
    source = '{2, 0, 1};
    closed = 100;
    must_cut = int'($ceil(CUT_THROUGH_NS / core_period)) + 2;
    for (int e = 0; e < 3; e++) begin
      threshold[e] = gate_cycles(egress_bytes[e], byte_time);
      window[e] = threshold[e] + 60;
      period[e] = window[e] + closed;
    end

    // Offsets run from the earliest arrival down, so that no frame waits for the one before it.
    // Egresses 1 and 2 take every other offset of one sweep.
    for (int k = 36; k >= -6; k -= 2) begin
      trial_egress.push_back(k % 4 == 0 ? 1 : 2);
      trial_offset.push_back(k);
    end
    foreach (placed[e]) placed[e] = 0;
    trial_egress = '{trial_egress[0:$], 1, 2, 1, 2, 1, 2};
    trial_offset = '{trial_offset[0:$], -20, -40, -80, -120, -160, -200};
    for (int k = 36; k >= -6; k -= 4) begin
      trial_egress.push_back(0);
      trial_offset.push_back(k);
    end
    trial_egress = '{trial_egress[0:$], 0, 0, 0};
    trial_offset = '{trial_offset[0:$], -30, -60, -100};
    trials = trial_egress.size();

    reg_write(REG_SAF_LIMIT, 32'h0);
    reg_write(REG_MAX_FRAME, {5'h0, 11'(egress_bytes[0]), 5'h0, 11'(egress_bytes[1])});
    for (int e = 0; e < 3; e++) begin
      bit [1:0] gates;
      gates = egress_class[e] == 1 ? 2'b10 : 2'b01;
      reg_write(REG_GATE_ENTRY + 12'(64 * e) + 0, {6'b0, gates, 4'h0, 20'(window[e])});
      reg_write(REG_GATE_ENTRY + 12'(64 * e) + 4, {6'b0, 2'b00, 4'h0, 20'(closed)});
      reg_write(REG_GATE_CONTROL + 12'(4 * e), 32'h0000_0201);
    end
    pulse_cycle_start(restart);
    for (int e = 0; e < 3; e++) begin
      int intervals [];
      bit open [][2];
      intervals = new[2];
      open = new[2];
      intervals = '{window[e], closed};
      open[0] = '{egress_class[e] == 0, egress_class[e] == 1};
      open[1] = '{0, 0};
      plan_windows(e, restart, intervals, intervals, open,
                   restart + (trials + 3) * period[e] * core_period);
    end

    // one frame a period on each egress, from the second period on
    for (int k = 0; k < trials; k++) begin
      swf_frame frame;
      realtime window_end;
      int e;
      e = trial_egress[k];
      placed[e]++;
      window_end = restart + (placed[e] * period[e] + window[e]) * core_period;
      frame = make_frame(source[e], home(e), home(source[e]), egress_bytes[e],
                         egress_class[e] == 1, egress_class[e] == 1 ? 3'd7 : 3'd0,
                         egress_class[e] == 1 ? 12'd1 : 12'd0, 1);
      frame.droppable = 1;
      frame.not_before = window_end - (threshold[e] + trial_offset[k]) * core_period
                         - 16 * rx_period[source[e]] - jitter(rx_period[source[e]]);
      trial_frame.push_back(frame);
      trial_end.push_back(window_end);
      send(frame);
    end
    wait_quiet(2000.0, 400_000.0);

    // each egress: every frame that cut through fits its window, and the edge was met from both sides
    for (int e = 0; e < 3; e++) begin
      int cut_low;
      int held_high;
      int held_near;
      realtime edge_slack;
      cut_low = 1 << 20;
      held_high = -(1 << 20);
      edge_slack = 0.0;
      for (int k = 0; k < trials; k++) begin
        swf_frame frame;
        int reached;
        if (trial_egress[k] != e) continue;
        frame = trial_frame[k];
        reached = int'($floor((trial_end[k] - frame.t_byte15) / core_period)) - threshold[e];
        if (frame.seen && frame.t_out < frame.t_end) begin
          if (check_window(e, frame) && reached < cut_low) begin
            cut_low = reached;
            edge_slack = gate_plans[e].slack(frame.t_out,
                                             frame.t_out + frame.data.size() * tx_period);
          end
          $display("gates: egress %0d, time left at byte 15 %s cycles over F(b + 42) + 11, cut through",
                   e, signed_text(reached));
        end else begin
          if (reached > held_high) held_high = reached;
          $display("gates: egress %0d, time left at byte 15 %s cycles over F(b + 42) + 11, held",
                   e, signed_text(reached));
          if (reached >= must_cut) begin
            fail($sformatf("gates: egress %0d held %s with %0d cycles over F(b + 42) + 11 at byte 15",
                           e, frame.describe(), reached));
          end
        end
      end

      // the held frame nearest below the last one that cut through
      held_near = -(1 << 20);
      for (int k = 0; k < trials; k++) begin
        swf_frame frame;
        int reached;
        if (trial_egress[k] != e) continue;
        frame = trial_frame[k];
        reached = int'($floor((trial_end[k] - frame.t_byte15) / core_period)) - threshold[e];
        if (!(frame.seen && frame.t_out < frame.t_end) && reached < cut_low && reached > held_near) begin
          held_near = reached;
        end
      end
      $display("gates: egress %0d, %0d bytes, F(b + 42) + 11 = %0d cycles, cut through from %s, %s",
               e, egress_bytes[e], threshold[e], signed_text(cut_low),
               $sformatf("held up to %s, edge frame %0.1f ns inside its window, restart delay %s",
                         signed_text(held_high), edge_slack, gate_plans[e].delay_text()));
      if (cut_low == (1 << 20) || held_high == -(1 << 20)) begin
        fail($sformatf("gates: the window edge of egress %0d was met from one side only", e));
      end else if (cut_low - held_near > 6) begin
        fail($sformatf("gates: egress %0d, no frame held within 6 cycles below the last one cut through",
                       e));
      end
    end

    for (int e = 0; e < 3; e++) reg_write(REG_GATE_CONTROL + 12'(4 * e), GATE_CONTROL_RESET);
    reg_write(REG_MAX_FRAME, MAX_FRAME_RESET);
    reg_write(REG_SAF_LIMIT, 32'h4);
    adopt_counters();
  endtask

  task automatic test_gates();
    swf_frame frame;
    realtime restart;
    realtime phase_end;
    int intervals [];
    bit open [][2];
    bit [31:0] value;

    learn_homes();

    phase("short windows on egress 0");
    reg_write(REG_MAX_FRAME, {5'h0, 11'd128, 5'h0, 11'd256});
    intervals = new[4];
    open = new[4];
    intervals = '{600, 100, 300, 500};
    open[0] = '{1, 0};
    open[1] = '{0, 0};
    open[2] = '{0, 1};
    open[3] = '{1, 1};
    foreach (intervals[e]) begin
      reg_write(REG_GATE_ENTRY + 12'(4 * e),
                {6'b0, open[e][1], open[e][0], 4'h0, 20'(intervals[e])});
    end
    reg_write(REG_GATE_CONTROL, 32'h0000_0401);
    pulse_cycle_start(restart);
    phase_end = restart + 24_000.0;
    plan_windows(0, restart, intervals, intervals, open, phase_end + 20_000.0);

    while ($realtime < phase_end) begin
      int source;
      bit scheduled;
      int length;
      source = random.range(1, 3);
      scheduled = random.chance(40);
      length = scheduled ? random.range(64, 128) : random.range(64, 256);
      frame = frame_to(source, 0, length, 0, scheduled, scheduled ? 3'd7 : 3'd0, 12'd1);
      frame.droppable = 1;
      gate_frames.push_back(frame);
      send(frame);
      #(real'(random.range(300, 1500)));
    end
    wait_quiet(6000.0);
    check_gate_frames(after_restart(restart));

    phase("entry writes while the list runs");
    begin
      int first [];
      first = new[4];
      first = intervals;
      pulse_cycle_start(restart);
      reg_write(REG_GATE_ENTRY + 12'(4 * 0), {6'b0, 1'b0, 1'b1, 4'h0, 20'd700});
      reg_write(REG_GATE_ENTRY + 12'(4 * 3), {6'b0, 1'b1, 1'b1, 4'h0, 20'd800});
      first[3] = 800;
      intervals[0] = 700;
      intervals[3] = 800;
      plan_windows(0, restart, first, intervals, open, restart + 40_000.0);
      reg_read(REG_GATE_ENTRY + 12'(4 * 3), value);
      if (value != {6'b0, 1'b1, 1'b1, 4'h0, 20'd800}) fail("gates: entry write not read back");
      phase_end = restart + 16_000.0;
      while ($realtime < phase_end) begin
        bit scheduled;
        scheduled = random.chance(50);
        frame = frame_to(random.range(1, 3), 0, random.range(64, 128), 0, scheduled,
                         scheduled ? 3'd7 : 3'd0, 12'd1);
        frame.droppable = 1;
        gate_frames.push_back(frame);
        send(frame);
        #(real'(random.range(400, 1500)));
      end
      wait_quiet(6000.0);
      check_gate_frames(after_restart(restart));
    end

    phase("restart in the middle of an entry");
    pulse_cycle_start(restart);
    #(2000.0 + jitter(100.0));
    pulse_cycle_start(restart);
    plan_windows(0, restart, intervals, intervals, open, restart + 30_000.0);
    for (int k = 0; k < 10; k++) begin
      frame = frame_to(1 + k % 2, 0, 100, 0, k % 3 == 0, 3'd7, 12'd1);
      frame.droppable = 1;
      gate_frames.push_back(frame);
      send(frame);
      #(900.0);
    end
    wait_quiet(6000.0);
    check_gate_frames(after_restart(restart));
    reg_write(REG_GATE_CONTROL, GATE_CONTROL_RESET);
    reg_write(REG_MAX_FRAME, MAX_FRAME_RESET);
    adopt_counters();

    phase("largest frames at the end of a window");
    test_window_edge();

    phase("host port gate");
    reg_write(REG_GATE_ENTRY + 12'(64 * 3), {6'b0, 1'b0, 1'b0, 4'h0, 20'hFFFFF});
    reg_write(REG_GATE_CONTROL + 12, 32'h0000_0101);
    frame = frame_to(1, HOST, 200);
    send(frame);
    wait_inputs();

    // Frames held whole in both rings are read out from their headers. Each ring takes a new
    // frame only while 192 words are free, so the eight tail lengths come in two rounds.
    for (int round = 0; round < 2; round++) begin
      if (round > 0) reg_write(REG_GATE_CONTROL + 12, 32'h0000_0101);
      for (int k = 0; k < 4; k++) begin
        send(frame_to(0, HOST, 64 + 4 * round + k));
        send(frame_to(2, HOST, 64 + 4 * round + k, 0, 1, 3'd7, 12'd1));
      end

      // a long frame held behind them spans more than half the ring
      if (round > 0) send(frame_to(2, HOST, 700, 0, 1, 3'd7, 12'd1));
      wait_inputs();
      #(1500.0);
      if (round == 0 && frame.seen) fail("gates: host port read out a frame through a shut gate");
      reg_write(REG_GATE_CONTROL + 12, GATE_CONTROL_RESET);
      wait_quiet(1000.0);
    end
    if (!frame.seen) fail("gates: host frame not read out after the gate opened");
    check_counters("gates");
  endtask

  // REGISTERS
  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_PORT_STATUS, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_STATE, 32'h0);
    reg_expect(REG_SAF_LIMIT, 32'h4);
    reg_expect(REG_AGE_PERIOD, 32'h0);
    reg_expect(REG_MAX_FRAME, MAX_FRAME_RESET);
    reg_expect(REG_BYTE_TIME, BYTE_TIME_RESET);
    for (int p = 0; p < PORT_COUNT; p++) begin
      reg_expect(REG_PORT_CONFIG + 12'(4 * p), PORT_CONFIG_RESET);
      reg_expect(REG_GATE_CONTROL + 12'(4 * p), GATE_CONTROL_RESET);
      for (int e = 0; e < 16; e++) reg_expect(REG_GATE_ENTRY + 12'(64 * p + 4 * e), 32'h0);
      for (int k = 0; k < 8; k++) reg_expect(REG_COUNTER + 12'(32 * p + 4 * k), 32'h0);
    end
    reg_expect(REG_TABLE_INDEX, 32'h0);
    reg_expect(REG_TABLE_DATA_LOW, 32'h0);
    reg_expect(REG_TABLE_DATA_HIGH, 32'h0);
    reg_expect(REG_TABLE_COMMAND, 32'h0);
  endtask

  function automatic bit listed(bit [11:0] address);
    if (address inside {REG_ID, REG_PORT_STATUS, REG_CONTROL, REG_STATE, REG_SAF_LIMIT,
                        REG_AGE_PERIOD, REG_MAX_FRAME, REG_BYTE_TIME, REG_TABLE_INDEX,
                        REG_TABLE_DATA_LOW, REG_TABLE_DATA_HIGH, REG_TABLE_COMMAND}) return 1;
    if (address >= REG_PORT_CONFIG && address < REG_PORT_CONFIG + 16) return 1;
    if (address >= REG_GATE_CONTROL && address < REG_GATE_CONTROL + 16) return 1;
    if (address >= REG_GATE_ENTRY && address < REG_GATE_ENTRY + 256) return 1;
    if (address >= REG_COUNTER && address < REG_COUNTER + 128) return 1;
    return 0;
  endfunction

  // Registers that can be written freely without side effects on an idle fabric.
  bit [11:0] plain_registers [$];

  task automatic list_plain_registers();
    plain_registers = '{REG_SAF_LIMIT, REG_AGE_PERIOD, REG_MAX_FRAME, REG_BYTE_TIME,
                        REG_TABLE_INDEX, REG_TABLE_DATA_LOW, REG_TABLE_DATA_HIGH};
    for (int p = 0; p < PORT_COUNT; p++) begin
      plain_registers.push_back(REG_PORT_CONFIG + 12'(4 * p));
      for (int e = 0; e < GATE_DEPTH; e++) begin
        plain_registers.push_back(REG_GATE_ENTRY + 12'(64 * p + 4 * e));
      end
    end
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] pattern;
    bit [63:0] entry;
    bit [1:0] response;
    bit lost;
    int index;
    swf_frame frame;
    bit [11:0] unlisted [] = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h050, 12'h060, 12'h07C,
                               12'h090, 12'h0FC, 12'h280, 12'h2FC, 12'h300, 12'h5A4, 12'h800,
                               12'hFFC};

    phase("reset values");
    check_reset_values();

    phase("writes with every strobe pattern");
    list_plain_registers();
    foreach (plain_registers[k]) begin
      bit [11:0] address;
      address = plain_registers[k];
      pattern = random.next();
      reg_write(address, pattern);
      reg_expect(address, shadow_value(address), 32'hFFFF_FFFF, "after a full write");
      reg_write(address, ~pattern, 4'(k % 15 + 1));
      reg_expect(address, shadow_value(address), 32'hFFFF_FFFF, "after a partial write");
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, field_mask(address), 32'hFFFF_FFFF, "with every bit written");
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      bit [11:0] address;
      address = REG_GATE_CONTROL + 12'(4 * p);
      reg_write(address, 32'hFFFF_E0FE);
      reg_expect(address, 32'h0000_0000, 32'h0000_0001, "gate control ENABLE");
      reg_write(address, 32'h0000_0300, 4'b0010);
      reg_expect(address, 32'h0000_0300, 32'hFFFF_FFFF, "gate control LENGTH");
      reg_write(address, 32'h0000_0000, 4'b0001);
      reg_expect(address, 32'h0000_0300, 32'hFFFF_FFFF, "gate control LENGTH kept");
      reg_write(address, GATE_CONTROL_RESET);
    end

    phase("entries beyond the depth, read-only registers");
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int e = GATE_DEPTH; e < 16; e++) begin
        reg_write(REG_GATE_ENTRY + 12'(64 * p + 4 * e), 32'hFFFF_FFFF);
        reg_expect(REG_GATE_ENTRY + 12'(64 * p + 4 * e), 32'h0);
      end
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_STATE, 32'hFFFF_FFFF);
    reg_expect(REG_STATE, 32'h0);
    reg_write(REG_COUNTER + 12'h04, 32'hFFFF_FFFF);
    reg_expect(REG_COUNTER + 12'h04, 32'h0);
    reg_write(REG_PORT_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_PORT_STATUS, 32'h0);

    phase("unlisted addresses");
    foreach (unlisted[k]) begin
      if (listed(unlisted[k])) fail("bench: unlisted address list is wrong");
      reg_write(unlisted[k], 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
      reg_read(unlisted[k], value, RESP_DECERR);
    end

    phase("control and state");
    reg_write(REG_CONTROL, 32'hFFFF_FFE0);
    reg_expect(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h0000_001E);
    #(300.0);
    reg_expect(REG_CONTROL, 32'h0000_001E);
    reg_expect(REG_STATE, 32'h0000_01E0, 32'h0000_1FFF, "with every port held in reset");
    reg_write(REG_CONTROL, 32'h0);
    #(300.0);
    reg_expect(REG_STATE, 32'h0, 32'h0000_1FFF, "after the port resets");

    phase("back to reset values before traffic");
    foreach (plain_registers[k]) reg_write(plain_registers[k], reset_value(plain_registers[k]));
    check_reset_values();
    program_byte_time();
    reg_expect(REG_BYTE_TIME, 32'(byte_time), 32'hFFFF_FFFF, "set for the core period");

    phase("table commands");
    index = 8'h37;
    table_write(0, index, {1'b1, 1'b0, 2'd2, 12'h123, 48'h0A1B_2C3D_4E5F});
    table_write(1, index, {1'b0, 1'b1, 2'd1, 12'hFED, 48'h1122_3344_5566});
    table_check(0, index, "written way 0");
    table_check(1, index, "written way 1");
    reg_expect(REG_TABLE_INDEX, {23'h0, 1'b1, 8'h37});
    table_write(0, index, 64'h0);
    table_write(1, index, 64'h0);

    phase("learning seen in the table");
    learn_homes();
    for (int p = 0; p < PORT_COUNT; p++) begin
      index = swf_table::hash(home(p), 12'd1);
      table_check(0, index, $sformatf("home station of port %0d", p));
      table_check(1, index, $sformatf("home station of port %0d", p));
    end

    phase("a static entry steers a unicast frame");
    begin
      bit [47:0] fixed;
      fixed = station(1, 99);
      index = swf_table::hash(fixed, 12'd1);
      table_write(1, index, swf_table::pack(1, 1, 2, 12'd1, fixed));
      frame = make_frame(0, fixed, home(0), 90);
      send(frame);
      wait_quiet(500.0);
    end

    phase("hash collisions: three stations of one index");
    begin
      bit [47:0] first;
      bit [47:0] second;
      bit [47:0] third;
      first = station(0, 100);
      second = first ^ 48'h0000_0000_0101;
      third = first ^ 48'h0000_0000_0202;
      index = swf_table::hash(first, 12'd1);
      if (swf_table::hash(second, 12'd1) != index || swf_table::hash(third, 12'd1) != index) begin
        fail("bench: collision stations do not collide");
      end
      frame = make_frame(0, BROADCAST, first, 64);
      send(frame);
      wait_quiet(300.0);
      frame = make_frame(1, BROADCAST, second, 64);
      send(frame);
      wait_quiet(300.0);
      table_check(0, index, "first of a collision");
      table_check(1, index, "second of a collision");
      frame = make_frame(2, BROADCAST, first, 64);
      send(frame);
      wait_quiet(300.0);
      table_check(0, index, "station moved to another port");
      table_write(1, index, {1'b1, 1'b0, model.address_table.entry[1][index][61:0]});
      frame = make_frame(2, BROADCAST, third, 64);
      send(frame);
      wait_quiet(300.0);
      table_check(0, index, "collision after replacement");
      table_check(1, index, "replaced way without RECENT");
      frame = make_frame(1, second, home(1), 70);
      send(frame);
      wait_quiet(300.0);

      // a hit in way 1 on its own port sets RECENT again
      table_write(1, index, {1'b1, 1'b0, model.address_table.entry[1][index][61:0]});
      frame = make_frame(2, BROADCAST, third, 64);
      send(frame);
      wait_quiet(300.0);
      table_check(0, index, "hit in way 1");
      table_check(1, index, "hit in way 1 on its own port");
    end

    phase("two learns of one index meeting");
    for (int k = 0; k < 12; k++) begin
      swf_frame first;
      swf_frame second;
      realtime start;
      first = make_frame(0, home(2), station(0, 180 + k), 64);
      second = make_frame(1, home(0), station(0, 180 + k) ^ 48'h0000_0000_0303, 64);
      start = $realtime + 100.0 + 5 * core_period;
      first.not_before = start;
      second.not_before = start + (k - 5) * core_period;
      send(first);
      send(second);
      wait_quiet(300.0);
      check_learned_pair(first, second);
      $display("registers: second learn's last byte %s core cycles from the first's",
               cycles_apart(first.t_end, second.t_end));
    end

    // Where an aging pass starts is not specified, so the entries sit at indices 2 to 7, which
    // eight steps from index 0 or 1 both cover. Indices 6 and 7 have way 1 alone in use.
    phase("aging with the shortest period");
    for (int k = 2; k < 6; k++) begin
      bit [47:0] mac;
      mac = station(3, 160 + k);
      mac[7:0] = mac[7:0] ^ swf_table::hash(mac, 12'd1) ^ 8'(k);
      table_write(k % 2, k, swf_table::pack(1, k < 4, 3, 12'd1, mac));
      table_write(1 - k % 2, k, swf_table::pack(1, k >= 4, 0, 12'd1, mac ^ 48'h0101));
    end
    for (int k = 6; k < 8; k++) begin
      bit [47:0] mac;
      mac = station(2, 170 + k);
      mac[7:0] = mac[7:0] ^ swf_table::hash(mac, 12'd1) ^ 8'(k);
      table_write(1, k, swf_table::pack(1, k == 6, 2, 12'd1, mac));
    end
    table_write(0, 8'hF0, swf_table::pack(1, 0, 1, 12'd7, 48'h0200_0000_00F6));
    reg_write(REG_AGE_PERIOD, 32'h1);
    #(8.5 * 256 * core_period);
    reg_write(REG_AGE_PERIOD, 32'h0);
    for (int k = 2; k < 8; k++) model.address_table.age(k);
    for (int k = 2; k < 8; k++) begin
      table_check(0, k, "after one aging pass");
      table_check(1, k, "after one aging pass");
    end
    table_check(0, 8'hF0, "not reached by aging");

    phase("rst_cfg_n alone in traffic");
    traffic_map = '{1, 2, 3, 0};
    traffic_max = 300;
    traffic_start();
    #(2000.0 + jitter(2 * core_period));
    pulse_cfg_reset(4 * 2 * core_period);
    access_first_cycle(REG_PORT_CONFIG + 12'h4, PORT_CONFIG_RESET);
    #(3000.0);
    traffic_stop();
    wait_quiet(1000.0);
    check_counters("registers, rst_cfg_n in traffic");

    phase("rst_core_n in each cycle of a read");
    for (int k = 0; k < 8; k++) begin
      bit [31:0] data;
      reg_write(REG_SAF_LIMIT, 32'h9);
      fork
        cfg_access(0, REG_SAF_LIMIT, '0, '0, data, response, lost);
        begin
          @(posedge clk_cfg);
          repeat (k) @(posedge clk_cfg);
          #(jitter(2 * core_period));
          pulse_core_reset(8 * core_period);
        end
      join
      if (lost) fail($sformatf("read lost to rst_core_n in cycle %0d", k));
      else if (!(response === RESP_SLVERR ||
                 (response === RESP_OKAY && (data == 32'h9 || data == 32'h4)))) begin
        fail($sformatf("read with rst_core_n in cycle %0d: response %b, data 0x%08x", k, response,
                       data));
      end
      reg_expect(REG_SAF_LIMIT, 32'h4, 32'hFFFF_FFFF, "after rst_core_n");
    end

    phase("access outstanding at rst_core_n");
    for (int k = 0; k < 2; k++) begin
      fork
        begin
          bit [31:0] data;
          cfg_access(k == 0, k == 0 ? REG_TABLE_COMMAND : REG_SAF_LIMIT, 32'h1, 4'hF, data,
                     response, lost);
        end
        begin
          wait (cfg_accepted);
          #(1.0);
          rst_core_n = 0;
          host_abort = 1;
          host_sink_abort = 1;
          sb.core_reset($realtime + 1000.0);
          shadow_reset();
        end
      join
      if (lost || response !== RESP_SLVERR) begin
        string kind;
        kind = k == 0 ? "write" : "read";
        fail($sformatf("%s outstanding at rst_core_n: response %b, expected SLVERR", kind,
                       response));
      end

      phase("control port during core reset");
      reg_expect(REG_PORT_STATUS, 32'h1, 32'h1, "during core reset");
      reg_expect(REG_ID, ID_VALUE);
      fork
        begin
          bit [31:0] data;
          cfg_access(0, REG_MAX_FRAME, 32'h0, 4'hF, data, response, lost);
          if (lost || response !== RESP_OKAY || data !== MAX_FRAME_RESET) begin
            fail($sformatf("read held over core reset: response %b, data 0x%08x", response, data));
          end
        end
        begin
          repeat (20) begin
            @(posedge clk_cfg);
            if (cfg_arready_sampled) fail("cfg_arready high during core reset");
          end
          rst_core_n = 1;
        end
      join
      reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "after core reset");
    end
    check_counters("registers, after core reset");
  endtask

  // ERRORS
  task automatic test_errors();
    swf_frame frame;
    swf_frame busy;
    bit [47:0] liar;
    int index;
    liar = station(0, 77);

    learn_homes();

    phase("bad FCS on a cut-through frame");
    frame = make_frame(0, home(1), liar, 200, 0, 0, 0, 1);
    frame.stomp_expected = 1;
    send(frame);
    wait_quiet(500.0);
    index = swf_table::hash(liar, 12'd1);
    table_check(0, index, "after a bad frame");
    table_check(1, index, "after a bad frame");
    frame = make_frame(1, liar, home(1), 100);
    send(frame);
    wait_quiet(500.0);

    phase("bad frames to and from the host");
    frame = make_frame(HOST, home(2), home(3), 150, 0, 0, 0, 1);
    frame.stomp_expected = 1;
    send(frame);
    wait_quiet(500.0);
    frame = make_frame(2, home(3), home(2), 150, 0, 0, 0, 1);
    frame.stomp_expected = 1;
    send(frame);
    wait_quiet(500.0);

    phase("bad FCS on a stored frame");
    for (int k = 0; k < 2; k++) begin
      busy = frame_to(2, 1, 1000);
      send(busy);
      wait (rx_in_frame[2] && rx_index[2] > 80);
      frame = make_frame(k == 0 ? 0 : HOST, home(1), k == 0 ? home(0) : home(3), 200, 0, 0, 0, 1);
      frame.discard_expected = 1;
      send(frame);
      wait_quiet(1000.0);
    end

    // scheduled class on egresses 0 and 2, a bad frame and then a good one behind it
    for (int k = 0; k < 3; k++) begin
      int egress;
      int source;
      int rival;
      swf_frame good;
      egress = k == 0 ? 0 : 2;
      rival = 2 - k;
      source = k == 1 ? HOST : 1;
      busy = frame_to(rival, egress, 400);
      send(busy);
      wait (rx_in_frame[rival] && rx_index[rival] > 80);
      frame = make_frame(source, home(egress), home(source), 120, 1, 3'd7, 12'd1, 1);
      frame.discard_expected = 1;
      send(frame);
      good = frame_to(source, egress, 100 + k, 0, 1, 3'd7, 12'd1);
      good.stored_expected = 1;
      send(good);
      wait_quiet(1000.0);
    end
    check_counters("errors, bad frames");
    check_state_saf();

    phase("store-and-forward mode");
    for (int p = 0; p < PORT_COUNT; p++) begin
      frame = frame_to(p, (p + 1) % 4, 80);
      send(frame);
      wait_quiet(200.0);
    end
    reg_write(REG_SAF_LIMIT, 32'h2);
    for (int k = 0; k < 2; k++) begin
      frame = frame_to(0, 1, 100, 0, 0, 0, 0, 1);
      frame.stomp_expected = 1;
      send(frame);
      wait_quiet(300.0);
    end
    check_state_saf();
    frame = frame_to(0, 1, 100, 0, 0, 0, 0, 1);
    frame.discard_expected = 1;
    send(frame);
    wait_quiet(300.0);
    for (int k = 0; k < 3; k++) begin
      frame = frame_to(0, 1, 120);
      if (k < 2) frame.stored_expected = 1;
      send(frame);
      wait_quiet(300.0);
      if (k == 0) check_state_saf();
    end
    check_state_saf();
    check_counters("errors, store-and-forward mode");

    phase("host port mode, SAF_LIMIT 0");
    reg_write(REG_SAF_LIMIT, 32'h1);
    frame = make_frame(HOST, home(1), home(3), 100, 0, 0, 0, 1);
    frame.stomp_expected = 1;
    send(frame);
    wait_quiet(300.0);
    check_state_saf();
    frame = make_frame(HOST, home(1), home(3), 700);
    frame.stored_expected = 1;
    send(frame);
    wait_quiet(300.0);
    check_state_saf();
    reg_write(REG_SAF_LIMIT, 32'h0);
    for (int k = 0; k < 3; k++) begin
      frame = frame_to(2, 0, 100, 0, 0, 0, 0, 1);
      frame.stomp_expected = 1;
      send(frame);
      wait_quiet(300.0);
    end
    frame = frame_to(2, 0, 120);
    send(frame);
    wait_quiet(300.0);
    check_state_saf();
    reg_write(REG_SAF_LIMIT, 32'h4);

    phase("runts");
    for (int length = 1; length <= 16; length += 1) begin
      int port;
      bit [47:0] source;
      port = length % 4;
      source = station(port, 120 + length);
      frame = make_frame(port, BROADCAST, source, length, 0, 0, 0, length == 9);
      send(frame);
      wait_quiet(200.0);
      if (length >= 12 && length < 16) begin
        index = swf_table::hash(source, 12'd1);
        table_check(0, index, "after a runt");
      end
    end
    check_counters("errors, runts");

    // a start byte inside a frame ends that frame, and the new frame is forwarded
    phase("frame cut short by the next start");
    for (int k = 0; k < 3; k++) begin
      swf_frame next;
      frame = frame_to(2, k == 1 ? 3 : 0, 300);
      frame.truncate_after = 60 + 40 * k;
      frame.disturbed = 1;
      sb.count_high[2][ERRORS_IN] += 1;
      next = frame_to(2, k == 1 ? 3 : 0, 150 + k);
      next.idle_before = k;
      send(frame);
      send(next);
      wait_quiet(500.0);
    end

    // a stored frame longer than the class buffer is discarded
    phase("stored frame longer than the buffer");
    busy = frame_to(2, 1, 1500);
    send(busy);
    wait (rx_in_frame[2] && rx_index[2] > 60);
    frame = frame_to(0, 1, 2100);
    frame.discard_expected = 1;
    send(frame);
    wait_quiet(1000.0);
    check_counters("errors, frames cut short");

    // back-to-back minimum frames with no idle cycle can overflow a receive buffer
    phase("back-to-back minimum frames");
    for (int k = 0; k < 40; k++) begin
      frame = frame_to(1, 0, 16 + k % 3);
      frame.idle_before = 0;
      frame.droppable = 1;
      send(frame);
    end
    wait_quiet(1000.0);
    sb.count_high[1][RULE_BREAKS] += 40;
    sb.count_high[1][ERRORS_IN] += 40;
    begin
      bit [31:0] breaks;
      bit [31:0] drops;
      reg_read(REG_COUNTER + 12'(32 * 1 + 4 * RULE_BREAKS), breaks);
      reg_read(REG_COUNTER + 12'(32 * 1 + 4 * DROPS), drops);
      $display("errors: after a burst of 40 minimum frames port 1 has %0d overflows and %0d drops",
               breaks, drops);
    end
    check_counters("errors");

    phase("core reset in traffic clears every counter");
    traffic_map = '{1, 2, 3, 0};
    traffic_max = 300;
    traffic_start();
    #(1500.0 + jitter(core_period));
    traffic_on = 0;
    drop_queued();
    pulse_core_reset(8 * core_period);
    traffic_stop();
    #(1500.0);
    wait_quiet(1000.0);
    check_counters_zero("errors, core reset in traffic");
  endtask

  // RESETS
  task automatic wait_tx_byte(input int port, input int count);
    wait (tx_open[port] && tx_bytes[port].size() >= count);
  endtask

  task automatic access_first_cycle(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] data;
    bit [1:0] response;
    bit lost;
    cfg_immediate = 1;
    cfg_access(0, address, '0, '0, data, response, lost);
    if (lost || response !== RESP_OKAY || data !== expected) begin
      fail($sformatf("first access after a reset: 0x%03x gave %b, 0x%08x, expected 0x%08x", address,
                     response, data, expected));
    end
  endtask

  task automatic relearn();
    traffic_stop();
    drop_queued();
    #(1500.0);
    program_byte_time();
    wait_quiet(1000.0);
    learn_homes();
  endtask

  task automatic reset_at_byte_200(input int how);
    swf_frame frame;
    realtime stopped;
    realtime back;
    int drops_before;
    int expected;
    frame = frame_to(0, 1, 600);
    send(frame);
    wait_tx_byte(1, 200);
    drops_before = sb.dropped[1];
    case (how)
      0: begin
        sb.egress_down[0] = 1;
        sb.egress_down[1] = 1;
        sb.egress_down[2] = 1;
        for (int e = 0; e < 3; e++) sb.disturb_egress(e, 0);

        // the request is set once the write is answered
        start_tx_watch("TX_RESET");
        reg_write(REG_CONTROL, 32'h10);
        tx_request_known = 1;
        #(300.0);
        reg_write(REG_CONTROL, 32'h0);
        for (int e = 0; e < 3; e++) begin
          sb.egress_down[e] = 0;
          sb.disturb_egress(e, $realtime + 2000.0);
        end
      end
      1: begin
        // Off the edge, so that byte 201 is launched before the fall and cleared before it is read.
        drop_queued();
        #(DRIVE_DELAY);
        pulse_core_reset(8 * core_period);
        access_first_cycle(REG_SAF_LIMIT, 32'h4);
      end
      default: begin
        for (int e = 0; e < 3; e++) sb.disturb_egress(e, $realtime + 1.0e6);
        stopped = $realtime;
        tx_run = 0;
        #(1000.0);
        back = $realtime;
        tx_run = 1;
        for (int e = 0; e < 3; e++) begin
          sb.egress_unsafe_until[e] = 0;
          sb.disturb_egress(e, back + 2000.0);
        end
      end
    endcase
    if (how == 0) begin
      wait_tx_watch();
      if (tx_watch_stomps == 0) fail("transmit reset at byte 200 (0): no stomp seen");
    end
    #(200.0);
    if (tx_open[1]) fail("tx1 frame still open after a transmit reset");
    if (how == 0) begin
      if (!last_out_error[1] || last_out_length[1] < 200 || last_out_length[1] > 200 + 40) begin
        fail($sformatf("transmit reset at byte 200 (0): tx1 ended after %0d bytes, error %b",
                       last_out_length[1], last_out_error[1]));
      end
      return;
    end

    // Byte 200 is counted at the edge that launches byte 201. The core reset clears byte 201
    // before the falling edge that reads it, while the stop lets that falling edge through.
    expected = how == 1 ? 200 : 201;
    if (sb.dropped[1] == drops_before) begin
      fail($sformatf("transmit reset at byte 200 (%0d): tx1 frame not dropped", how));
    end else if (last_drop_length[1] != expected) begin
      fail($sformatf("transmit reset at byte 200 (%0d): tx1 dropped after %0d bytes, expected %0d",
                     how, last_drop_length[1], expected));
    end
    if (how == 2 && !(tx_drop_at > stopped && tx_drop_at < back)) begin
      fail($sformatf("tx1 dropped at %0.1f ns, not while tx_clk stopped from %0.1f to %0.1f ns",
                     tx_drop_at, stopped, back));
    end
  endtask

  // Broadcast frames from port 0 are open on tx1 and tx2 when rst_core_n falls, at offsets
  // spread over one tx_clk period and four within 50 ps of an edge. A frame from port 1 to an
  // unknown station is flooded to tx0 and timed so that its start falls from six cycles before
  // the reset to five after it, so that in some phase it is dropped after its first byte.
  task automatic drop_at_every_phase();
    real near [4];
    int steps;
    int drops;
    int first_byte_drops;
    steps = 24;
    drops = 0;
    first_byte_drops = 0;
    near = '{0.005, 0.05, tx_period - 0.05, tx_period - 0.005};
    for (int k = 0; k < steps; k++) begin
      swf_frame wide;
      swf_frame flooded;
      real offset;
      bit reached;
      int drops_before;
      int tx0_before;
      offset = k < 20 ? tx_period * (k + 0.5) / 20.0 : near[k - 20];
      wide = make_frame(0, BROADCAST, home(0, 8), 200);
      send(wide);
      wait_open(1, 16, 5000.0, reached);
      if (reached) wait_open(2, 16, 1000.0, reached);
      if (!reached) begin
        fail($sformatf("resets: broadcast frame not open on tx1 and tx2 before phase %0d", k));
        continue;
      end
      flooded = make_frame(1, station(0, 230 + k), home(1, 9), 160);
      flooded.idle_before = 0;
      send(flooded);
      while (!(flooded.started && rx_in_frame[1] && rx_index[1] >= 15)) @(posedge rx_clk[1]);
      #(100.0 + 8.0 * (k % 12));
      drops_before = sb.dropped[0] + sb.dropped[1] + sb.dropped[2];
      tx0_before = sb.dropped[0];
      @(posedge tx_clk);
      #(offset);
      pulse_core_reset(8 * core_period, 1);
      drop_queued();
      #(1000.0);
      program_byte_time();
      drops += sb.dropped[0] + sb.dropped[1] + sb.dropped[2] - drops_before;
      if (sb.dropped[0] > tx0_before && last_drop_length[0] == 1) first_byte_drops++;
    end
    $display("resets: %0d frames dropped over %0d phases of tx_clk", drops, steps);
    $display("resets: %0d frames on tx0 dropped after their first byte", first_byte_drops);
    if (drops < 2 * steps) begin
      fail($sformatf("resets: %0d drops over %0d phases, expected at least %0d", drops, steps,
                     2 * steps));
    end
    if (first_byte_drops == 0) begin
      fail("resets: no tx0 frame dropped after its first byte, so the sweep missed the fall");
    end
  endtask

  task automatic wait_open(input int port, input int count, input realtime limit,
                           output bit reached);
    realtime give_up;
    give_up = $realtime + limit;
    reached = 0;
    while ($realtime < give_up) begin
      if (tx_open[port] && tx_bytes[port].size() >= count) begin
        reached = 1;
        return;
      end
      @(posedge tx_clk);
    end
  endtask

  task automatic test_resets();
    swf_frame frame;
    bit [31:0] value;
    bit [1:0] response;
    bit lost;

    learn_homes();
    traffic_map = '{1, 2, 3, 0};
    traffic_max = 500;

    phase("rst_cfg_n alone");
    traffic_start();
    reg_write(REG_SAF_LIMIT, 32'h7);
    #(1000.0);
    fork
      cfg_access(0, REG_TABLE_DATA_LOW, '0, '0, value, response, lost);
      begin
        @(posedge clk_cfg);
        @(posedge clk_cfg);
        #(jitter(2 * core_period));
        pulse_cfg_reset(4 * 2 * core_period);
      end
    join
    access_first_cycle(REG_SAF_LIMIT, 32'h7);
    #(2000.0);
    traffic_stop();
    wait_quiet(1000.0);
    check_counters("resets, rst_cfg_n");

    // The write is cut in each cycle of its transfer. The register then holds the old or the
    // new value, never a part of it, and the next access is served.
    phase("rst_cfg_n in each cycle of a write");
    for (int k = 0; k < 8; k++) begin
      bit [31:0] before_value;
      bit [31:0] written;
      bit [31:0] data;
      before_value = shadow_value(REG_PORT_CONFIG + 12);
      written = {8'h00, 8'hC0 ^ 8'(k), 1'b0, 3'(k), 12'(k + 2)};
      fork
        cfg_access(1, REG_PORT_CONFIG + 12, written, 4'hF, data, response, lost);
        begin
          @(posedge clk_cfg);
          repeat (k) @(posedge clk_cfg);
          #(jitter(2 * core_period));
          pulse_cfg_reset(4 * 2 * core_period);
        end
      join
      reg_read(REG_PORT_CONFIG + 12, data);
      if (data != before_value && data != written) begin
        fail($sformatf("write cut by rst_cfg_n in cycle %0d left 0x%08x (old 0x%08x, new 0x%08x)", k,
                       data, before_value, written));
      end
      if (!lost && response === RESP_OKAY && data != written) begin
        fail($sformatf("write answered OKAY before rst_cfg_n in cycle %0d was lost", k));
      end
      shadow_write(REG_PORT_CONFIG + 12, data, 4'hF);
    end
    reg_write(REG_PORT_CONFIG + 12, PORT_CONFIG_RESET);

    phase("rst_core_n alone");
    reg_write(REG_PORT_CONFIG + 8, 32'h0080_2001);
    traffic_start();
    #(1500.0 + jitter(core_period));
    traffic_on = 0;
    drop_queued();
    pulse_core_reset(8 * core_period);
    access_first_cycle(REG_PORT_CONFIG + 8, PORT_CONFIG_RESET);
    reg_expect(REG_SAF_LIMIT, 32'h4, 32'hFFFF_FFFF, "after rst_core_n");
    program_byte_time();
    traffic_stop();
    drop_queued();
    #(1500.0);
    wait_quiet(1000.0);

    // the table is empty again: learned entries are gone and their stations are flooded
    phase("address table after rst_core_n");
    for (int p = 0; p < PORT_COUNT; p++) begin
      int index;
      index = swf_table::hash(home(p), model.default_vid(p));
      table_check(0, index, "after rst_core_n");
      table_check(1, index, "after rst_core_n");
    end
    frame = make_frame(0, home(2), home(0, 5), 100);
    send(frame);
    wait_quiet(500.0);
    relearn();
    check_counters("resets, rst_core_n");

    phase("both resets together");
    traffic_start();
    #(1500.0 + jitter(core_period));
    traffic_on = 0;
    drop_queued();
    rst_cfg_n = 0;
    pulse_core_reset(8 * core_period);
    rst_cfg_n = 1;
    access_first_cycle(REG_MAX_FRAME, MAX_FRAME_RESET);
    relearn();
    check_counters("resets, both resets");

    phase("receive resets at each buffer pointer");
    traffic_map = '{2, 0, 1, 0};
    for (int k = 0; k < 16; k++) begin
      int port;
      port = k % 3;
      frame = frame_to(port, (port + 1) % 3, 150);
      send(frame);
      wait (rx_in_frame[port] && rx_index[port] >= 7 * k + k % 3);
      sb.disturb_ingress(port, 1.0e12);
      sb.ingress_down[port] = 1;
      reg_write(REG_CONTROL, 32'h2 << port);
      reg_expect(REG_STATE, 32'h20 << port, 32'h0000_00E0, "receive port in reset");
      reg_write(REG_CONTROL, 32'h0);
      sb.ingress_down[port] = 0;
      sb.ingress_unsafe_until[port] = 0;
      sb.disturb_ingress(port, $realtime + 2000.0);
      wait_inputs();
      #(2000.0);
      frame = frame_to(port, (port + 1) % 3, 100 + k);
      send(frame);
      wait_quiet(500.0);
    end
    check_counters("resets, receive port resets");

    phase("receive reset in traffic");
    traffic_map = '{1, 2, 3, 0};
    for (int port = 0; port < 3; port++) begin
      traffic_start();
      #(1200.0 + jitter(8.0));
      sb.disturb_ingress(port, 1.0e12);
      sb.ingress_down[port] = 1;
      reg_write(REG_CONTROL, 32'h2 << port);
      #(500.0);
      reg_write(REG_CONTROL, 32'h0);
      sb.ingress_down[port] = 0;
      sb.ingress_unsafe_until[port] = 0;
      sb.disturb_ingress(port, $realtime + 2000.0);
      #(3000.0);
      traffic_stop();
      wait_quiet(1000.0);
    end
    adopt_counters();

    phase("transmit reset in traffic");
    traffic_start();
    #(1500.0 + jitter(8.0));
    for (int e = 0; e < 3; e++) begin
      sb.egress_down[e] = 1;
      sb.disturb_egress(e, 0);
    end
    start_tx_watch("TX_RESET in traffic");
    reg_write(REG_CONTROL, 32'h10);
    tx_request_known = 1;
    reg_expect(REG_STATE, 32'h100, 32'h100, "transmit port in reset");
    #(400.0);
    reg_write(REG_CONTROL, 32'h0);
    for (int e = 0; e < 3; e++) begin
      sb.egress_down[e] = 0;
      sb.disturb_egress(e, $realtime + 2000.0);
    end
    #(4000.0);
    traffic_stop();
    wait_quiet(1000.0);
    adopt_counters();

    phase("transmit reset at byte 200");
    reset_at_byte_200(0);
    wait_quiet(500.0);
    reset_at_byte_200(2);
    wait_quiet(500.0);
    adopt_counters();

    phase("rst_core_n at every phase of tx_clk");
    drop_at_every_phase();
    relearn();
    reset_at_byte_200(1);
    relearn();
    check_counters("resets");

    // The trials take seed + 2, so seed 4 repeats those of cfg_handshake with seed 6.
    phase("handshake trials");
    run_handshake_trials(seed + 2);
  endtask

  // HANDSHAKE IN A CONTROL PORT RESET
  // The master presents an access at a clk_cfg edge (edge 0) and the slave raises its ready after
  // it. The master's own reset then drops the valid signals 0.05 to 2 ns before edge 1, or as much
  // after it, and rst_cfg_n falls 0 to 2 ns after that. The lead stands for the slave's delay
  // from its reset pin to its first reset flop, which a zero-delay simulation does not have. An
  // access whose valid signals were low at edge 1 was never made and must not reach the core.
  typedef enum int {
    DROPPED_WRITE,
    DROPPED_READ,
    DROPPED_LOCAL_READ,
    MADE_WRITE,
    MADE_READ
  } handshake_kind_t;

  localparam int HANDSHAKE_KINDS = 5;
  localparam string HANDSHAKE_TEXT [HANDSHAKE_KINDS] = '{
    "writes behind the core dropped before edge 1",
    "reads behind the core dropped before edge 1",
    "reads of the slave's own registers dropped before edge 1",
    "writes behind the core made at edge 1",
    "reads behind the core made at edge 1"};
  localparam int HANDSHAKE_WEIGHT [HANDSHAKE_KINDS] = '{40, 20, 10, 20, 10};   // percent
  localparam logic [11:0] HANDSHAKE_REGISTERS [4] = '{REG_PORT_CONFIG + 12'h8, REG_SAF_LIMIT,
                                                       REG_AGE_PERIOD, REG_TABLE_DATA_LOW};

  // The trials draw from their own generator, seeded by the caller. The drivers draw from the
  // shared one on every idle cycle, so its sequence depends on the run that hosts the trials.
  swf_random handshake_random;
  int handshake_trials = 300;
  int handshake_trial = 0;
  bit unmade_watch = 0;             // a response now answers an access that was never made
  string unmade_access;

  // The watch takes the pins themselves, since an answer that the reset clears within the
  // cycle never reaches the sampled copies.
  always @(posedge cfg_bvalid or posedge cfg_rvalid) begin
    if (unmade_watch) begin
      fail($sformatf("cfg_handshake trial %0d: %s rose, a response to a %s that the master %s",
                     handshake_trial, cfg_bvalid ? "cfg_bvalid" : "cfg_rvalid", unmade_access,
                     "never made"));
    end
  end

  function automatic bit [31:0] fresh_value(bit [11:0] address, bit [31:0] old);
    bit [31:0] value;
    do value = handshake_random.next() & field_mask(address);
    while (value == 0 || value == old);
    return value;
  endfunction

  function automatic string offset_text(real offset);
    return $sformatf("%s%0.2f", offset < 0.0 ? "-" : "+", offset < 0.0 ? -offset : offset);
  endfunction

  function automatic handshake_kind_t pick_handshake_kind();
    int draw;
    draw = handshake_random.range(0, 99);
    for (int k = 0; k < HANDSHAKE_KINDS; k++) begin
      if (draw < HANDSHAKE_WEIGHT[k]) return handshake_kind_t'(k);
      draw -= HANDSHAKE_WEIGHT[k];
    end
    return DROPPED_WRITE;
  endfunction

  task automatic run_handshake_trial(input handshake_kind_t kind, output bit exposed,
                                     output bit landed);
    bit [11:0] address;
    bit [11:0] checked;
    bit write;
    bit made;
    bit [31:0] before_value;
    bit [31:0] written;
    bit [31:0] data;
    bit [1:0] response;
    bit lost;
    real master_offset;
    real lead;
    real length;
    realtime edge_1;
    string timing;

    write = kind inside {DROPPED_WRITE, MADE_WRITE};
    made = kind inside {MADE_WRITE, MADE_READ};
    if (kind == DROPPED_LOCAL_READ) begin
      address = handshake_random.chance(50) ? REG_ID : REG_PORT_STATUS;
    end else begin
      address = HANDSHAKE_REGISTERS[handshake_random.range(0, 3)];
    end
    exposed = 0;
    landed = 0;

    // values
    if (write) begin
      if (shadow_value(address) == 0) reg_write(address, fresh_value(address, 0));
      before_value = shadow_value(address);
      written = fresh_value(address, before_value);
    end

    // draws, in ns from edge 1 for the master and from the master for the pin
    master_offset = 0.05 + 0.01 * real'(handshake_random.range(0, 195));
    if (!made) master_offset = -master_offset;
    lead = 0.01 * real'(handshake_random.range(0, 200));
    length = (4.0 + 0.01 * real'(handshake_random.range(0, 200))) * 2.0 * core_period;

    // edge 0
    repeat (8) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    if (write) begin
      cfg_awaddr = address;
      cfg_wdata = written;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1;
      cfg_wvalid = 1;
      cfg_bready = 1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1;
      cfg_rready = 1;
    end
    @(posedge clk_cfg);
    edge_1 = $realtime + 2.0 * core_period;
    #(DRIVE_DELAY);
    if (write ? !(cfg_awready && cfg_wready) : !cfg_arready) begin
      fail($sformatf("cfg_handshake trial %0d: bench: no ready after edge 0 for 0x%03x",
                     handshake_trial, address));
    end
    unmade_access = write ? "write" : "read";
    unmade_watch = !made;

    // master reset, then the pin
    #(edge_1 + master_offset - $realtime);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_wdata = '0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_rready = 0;
    #(lead);
    rst_cfg_n = 0;
    exposed = $realtime > edge_1 - 0.001;
    #(length);
    rst_cfg_n = 1;
    unmade_watch = 0;
    timing = $sformatf("valid signals low at edge 1 %s ns, rst_cfg_n at edge 1 %s ns, low %0.1f ns",
                       offset_text(master_offset), offset_text(master_offset + lead), length);
    note($sformatf("cfg_handshake trial %0d: 0x%03x, %s", handshake_trial, address, timing));

    // first access after the reset
    checked = kind == DROPPED_LOCAL_READ ? REG_PORT_CONFIG + 12'd8 : address;
    cfg_immediate = 1;
    cfg_access(0, checked, '0, '0, data, response, lost);
    if (lost || response !== RESP_OKAY) begin
      fail($sformatf("cfg_handshake trial %0d: read of 0x%03x after the reset not served %s",
                     handshake_trial, checked, $sformatf("(response %b, %s)", response, timing)));
    end else if (write && made) begin
      landed = data == written;
      if (data != before_value && data != written) begin
        fail($sformatf("cfg_handshake trial %0d: 0x%03x reads 0x%08x after a write made at %s",
                       handshake_trial, address, data,
                       $sformatf("edge 1 (old 0x%08x, new 0x%08x, %s)", before_value, written,
                                 timing)));
      end
      shadow_write(address, data, 4'hF);
    end else if (write) begin
      if (data != before_value) begin
        fail($sformatf("cfg_handshake trial %0d: 0x%03x reads 0x%08x, held 0x%08x: %s (%s)",
                       handshake_trial, address, data, before_value,
                       "the core took a write that the master never made", timing));
      end
      shadow_write(address, data, 4'hF);
    end else if (data != shadow_value(checked)) begin
      fail($sformatf("cfg_handshake trial %0d: 0x%03x reads 0x%08x after a cut read, expected %s",
                     handshake_trial, checked, data,
                     $sformatf("0x%08x (%s)", shadow_value(checked), timing)));
    end
  endtask

  task automatic run_handshake_trials(input int unsigned trial_seed);
    bit [11:0] untouched [$];
    int trials [HANDSHAKE_KINDS];
    int exposed_trials [HANDSHAKE_KINDS];
    int failed_trials [HANDSHAKE_KINDS];
    int landed_writes;

    if ($value$plusargs("trials=%d", handshake_trials)) begin end
    handshake_random = new(trial_seed);
    trials = '{default: 0};
    exposed_trials = '{default: 0};
    failed_trials = '{default: 0};
    landed_writes = 0;

    // Every register starts away from 0, so that a write of the master's zeroed data shows.
    phase("start values");
    foreach (HANDSHAKE_REGISTERS[k]) begin
      reg_write(HANDSHAKE_REGISTERS[k], fresh_value(HANDSHAKE_REGISTERS[k],
                                                    shadow_value(HANDSHAKE_REGISTERS[k])));
    end

    phase($sformatf("%0d trials of an access cut by rst_cfg_n at edge 1", handshake_trials));
    for (handshake_trial = 0; handshake_trial < handshake_trials; handshake_trial++) begin
      handshake_kind_t kind;
      int fails_before;
      bit exposed;
      bit landed;
      kind = pick_handshake_kind();
      fails_before = fail_count;
      run_handshake_trial(kind, exposed, landed);
      trials[kind]++;
      if (exposed) exposed_trials[kind]++;
      if (fail_count != fails_before) failed_trials[kind]++;
      if (landed) landed_writes++;
    end

    // nothing else changed
    phase("registers after the trials");
    untouched = '{REG_MAX_FRAME, REG_BYTE_TIME, REG_PORT_CONFIG, REG_PORT_CONFIG + 12'h4,
                  REG_PORT_CONFIG + 12'hC, REG_GATE_CONTROL, REG_TABLE_INDEX};
    foreach (HANDSHAKE_REGISTERS[k]) untouched.push_back(HANDSHAKE_REGISTERS[k]);
    foreach (untouched[k]) begin
      reg_expect(untouched[k], shadow_value(untouched[k]), 32'hFFFF_FFFF, "after the trials");
    end
    reg_expect(REG_PORT_STATUS, 32'h0, 32'hFFFF_FFFF, "after the trials");
    if (test_name == "cfg_handshake") check_counters_zero("cfg_handshake");
    else check_counters({test_name, ", after the handshake trials"});

    for (int k = 0; k < HANDSHAKE_KINDS; k++) begin
      string exposed_text;
      exposed_text = "";
      if (k < MADE_WRITE) begin
        exposed_text = $sformatf(", %0d with rst_cfg_n at or after edge 1", exposed_trials[k]);
      end
      $display("cfg_handshake: %0d %s%s, %0d failed", trials[k], HANDSHAKE_TEXT[k], exposed_text,
               failed_trials[k]);
    end
    $display("cfg_handshake: %0d of %0d writes made at edge 1 landed whole", landed_writes,
             trials[MADE_WRITE]);
    $display("cfg_handshake: %0d of %0d trials failed", failed_trials.sum(), handshake_trials);
    if (exposed_trials[DROPPED_WRITE] == 0) begin
      fail("cfg_handshake: no dropped write saw rst_cfg_n at or after edge 1, the sweep missed it");
    end
  endtask

  task automatic test_cfg_handshake();
    run_handshake_trials(seed);
  endtask

  // CLOCK STOPS
  // Every clock stops five times, each time at its own point in a frame and for its own length.
  // Short frames at the line rate are offered to a receive port from the first edge after its
  // clock returns, and wait at every source of a line egress across a tx_clk stop, so that the
  // recovery measures the fabric and not a gap in the traffic.
  int max_recovery_ns = 2000;
  swf_frame probes [$];
  int probe_stop [$];
  realtime stop_begin [$];

  task automatic offer_probes(input int port, input int count, input int stop);
    if (port == HOST) host_queue.delete();
    else rx_queue[port].clear();
    for (int k = 0; k < count; k++) begin
      swf_frame frame;
      frame = frame_to(port, traffic_map[port], 16);
      frame.idle_before = k == 0 ? 0 : (port == HOST ? 30 : 24);
      send(frame);
      probes.push_back(frame);
      probe_stop.push_back(stop);
    end
  endtask

  // First launch at its egress of a probe of this stop that started after the clock returned.
  function automatic realtime first_forwarded(int stop, realtime from);
    realtime first;
    first = -1.0;
    foreach (probes[k]) begin
      if (probe_stop[k] == stop && probes[k].seen && probes[k].t_start >= from &&
          (first < 0.0 || probes[k].t_out < first)) first = probes[k].t_out;
    end
    return first;
  endfunction

  // Once a stream of probes forwards again, every later probe of it must arrive, unless a
  // later stop cut it.
  function automatic int probes_lost(int stop, realtime from);
    int lost;
    lost = 0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      realtime first_start;
      first_start = -1.0;
      foreach (probes[k]) begin
        swf_frame frame;
        frame = probes[k];
        if (probe_stop[k] != stop || frame.ingress != port || !frame.started ||
            frame.t_start < from) continue;
        if (first_start < 0.0) begin
          if (frame.seen) first_start = frame.t_start;
          continue;
        end
        if (frame.seen) continue;
        if (stop + 1 < stop_begin.size() &&
            (!frame.ended || stop_begin[stop + 1] < frame.t_end + 1500.0)) continue;
        fail($sformatf("clock_stop: %s lost after its stream forwarded again from stop %0d",
                       frame.describe(), stop));
        lost++;
      end
    end
    return lost;
  endfunction

  task automatic test_clock_stop();
    int order [20];
    int next [4];
    realtime back;
    realtime edge_time;
    realtime recovery;
    realtime worst;
    realtime stop_edge [20];
    int losses;

    if ($value$plusargs("max_recovery_ns=%d", max_recovery_ns)) begin end
    learn_homes();
    pick_cycle(next);
    traffic_map = next;
    traffic_min = 64;
    traffic_max = 800;
    traffic_idle_max = 30;
    for (int k = 0; k < 20; k++) order[k] = k % 4;
    for (int k = 19; k > 0; k--) begin
      int j;
      int t;
      j = random.range(0, k);
      t = order[k];
      order[k] = order[j];
      order[j] = t;
    end
    traffic_start();
    #(1000.0);

    worst = 0.0;
    for (int k = 0; k < 20; k++) begin
      int clock;
      realtime hold;
      realtime give_up;
      clock = order[k];
      hold = real'(random.range(150, 2500));
      if (clock < 3) phase($sformatf("stop %0d, rx_clk%0d for %0.0f ns", k, clock, hold));
      else phase($sformatf("stop %0d, tx_clk for %0.0f ns", k, hold));
      if (clock < 3) begin
        int point;
        point = 8 * ((k * 7) % 16) + random.range(0, 7);
        if (random.chance(80)) begin
          wait (rx_in_frame[clock] && rx_index[clock] >= point);
        end
        #(jitter(rx_period[clock]));
        stop_begin.push_back($realtime);
        sb.disturb_ingress(clock, 1.0e12);
        sb.ingress_down[clock] = 1;
        rx_run[clock] = 0;
        #(hold);

        // the link drops the cut frame, and the probes start at the first edge
        rx_abort[clock] = 1;
        offer_probes(clock, 10, k);
        back = $realtime;
        rx_run[clock] = 1;
        sb.ingress_down[clock] = 0;
        sb.ingress_unsafe_until[clock] = 0;
        sb.disturb_ingress(clock, back + 2000.0);
        case (clock)
          0: @(posedge rx_clk[0]);
          1: @(posedge rx_clk[1]);
          default: @(posedge rx_clk[2]);
        endcase
        edge_time = $realtime;
        give_up = $realtime + 20_000.0;
        while (first_forwarded(k, edge_time) < 0.0 && $realtime < give_up) #(40.0);
        recovery = first_forwarded(k, edge_time) - edge_time;
      end else begin
        // every source of a line egress runs probes across the stop
        for (int p = 0; p < PORT_COUNT; p++) begin
          if (traffic_map[p] < 3) offer_probes(p, 20, k);
        end
        give_up = $realtime + 20_000.0;
        begin
          bit running;
          running = 0;
          while (!running && $realtime < give_up) begin
            foreach (probes[j]) begin
              if (probe_stop[j] == k && probes[j].started) running = 1;
            end
            if (!running) #(40.0);
          end
          if (!running) fail($sformatf("clock_stop: no probe started before stop %0d", k));
        end
        if (random.chance(80)) begin
          give_up = $realtime + 20_000.0;
          while (!((tx_open[0] && tx_bytes[0].size() > 8) ||
                   (tx_open[1] && tx_bytes[1].size() > 8) ||
                   (tx_open[2] && tx_bytes[2].size() > 8)) && $realtime < give_up) begin
            @(posedge tx_clk);
          end
        end
        #(jitter(tx_period));
        stop_begin.push_back($realtime);
        for (int e = 0; e < 3; e++) begin
          sb.disturb_egress(e, 1.0e12);
          sb.egress_down[e] = 1;
        end
        tx_run = 0;
        #(hold);
        back = $realtime;
        tx_run = 1;

        tx_recovery_from = back;
        tx_recovery_armed = 1;
        for (int e = 0; e < 3; e++) begin
          sb.egress_down[e] = 0;
          sb.egress_unsafe_until[e] = 0;
          sb.disturb_egress(e, back + 2000.0);
        end
        @(posedge tx_clk);
        edge_time = $realtime;
        give_up = $realtime + 20_000.0;
        while (tx_recovery_armed && $realtime < give_up) #(40.0);
        recovery = tx_recovery_armed ? -1.0 : tx_recovery_at - edge_time;
        tx_recovery_armed = 0;
      end
      stop_edge[k] = edge_time;
      if (recovery < 0.0) begin
        fail($sformatf("clock_stop: stop %0d, the port did not forward again within 20 us", k));
        recovery = 20_000.0;
      end
      phase($sformatf("stop %0d, forwarding again %0.1f ns after the first edge", k, recovery));
      if (recovery > worst) worst = recovery;
      if (recovery > real'(max_recovery_ns)) begin
        fail($sformatf("clock_stop: stop %0d took %0.1f ns to forward again, above %0d ns", k,
                       recovery, max_recovery_ns));
      end
      #(2500.0 + real'(random.range(0, 2000)));
    end
    #(2000.0);
    traffic_stop();
    wait_quiet(2000.0);
    check_counters("clock_stop");

    losses = sb.losses;
    for (int k = 0; k < 20; k++) losses += probes_lost(k, stop_edge[k]);
    $display("clock_stop: %0d tx_clk stops dropped the transmit ports, %0d frames dropped",
             lost_drops, sb.dropped[0] + sb.dropped[1] + sb.dropped[2]);
    $display("clock_stop: 20 stops, %0d losses, worst recovery %0.1f ns", losses, worst);
    $display("FIGURE recovery_ns %0d", int'($ceil(worst)));
  endtask

  // MAIN
  initial begin
    real period;
    int verbose_flag;

    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("verbose=%d", verbose_flag)) verbose = verbose_flag != 0;
    random = new(seed);
    model = new();
    if (core_period == 0.0) begin
      fail("no core period: every run gives +period_ns");
      $display("BENCH FAIL: no core period");
      $finish;
    end
    if (core_period < CORE_PERIOD_MIN - 0.001 || core_period > CORE_PERIOD_MAX + 0.001) begin
      fail($sformatf("core period %0.3f ns is outside %0.3f to %0.3f ns", core_period,
                     CORE_PERIOD_MIN, CORE_PERIOD_MAX));
    end
    byte_time = byte_time_for(core_period);
    decision_bound = int'($floor(MIN_FRAME_NS / core_period + 1.0e-6));
    sb = new(model);
    foreach (rx_queue[n]) rx_queue[n] = new();

    rx_phase[0] = jitter(8.0);
    rx_phase[1] = jitter(8.0);
    rx_phase[2] = jitter(8.0);
    tx_phase = jitter(8.0);
    core_phase = 1.0;
    if (test_name == "latency") begin
      foreach (rx_period[n]) rx_period[n] = 7.9983;
      tx_period = 7.9997;
      rx_phase[1] = rx_phase[0];
      rx_phase[2] = rx_phase[0];
    end
    $display("test %s, seed %0d, period_ns %0.3f, clk_cfg %0.3f ns, rx %0.4f %0.4f %0.4f ns, tx %0.4f ns",
             test_name, seed, core_period, 2 * core_period, rx_period[0], rx_period[1],
             rx_period[2], tx_period);
    $display("BYTE_TIME %0d, decision bound %0d core cycles", byte_time, decision_bound);

    // power-on reset, released between clock edges
    rst_core_n = 0;
    rst_cfg_n = 0;
    clocks_go = 1;
    #(30 * core_period + 0.3);
    rst_cfg_n = 1;
    #(2.1);
    rst_core_n = 1;
    #(400.0);
    monitors_on = 1;
    #(200.0);

    // the registers run reads the reset value first
    if (test_name != "registers") program_byte_time();

    // each run in its own process keeps the generated code of one run apart from the others
    case (test_name)
      "workload": fork test_workload(); join
      "latency": fork test_latency(); join
      "forwarding": fork test_forwarding(); join
      "host_stall": fork test_host_stall(); join
      "host_gap": fork test_host_gap(); join
      "tx_stop": fork test_tx_stop(); join
      "contention": fork test_contention(); join
      "gates": fork test_gates(); join
      "registers": fork test_registers(); join
      "errors": fork test_errors(); join
      "resets": fork test_resets(); join
      "cfg_handshake": fork test_cfg_handshake(); join
      "clock_stop": fork test_clock_stop(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (sb.copies_pending() > 0) sb.settle();
    $display("%s: %0d frames out (tx0 %0d, tx1 %0d, tx2 %0d, host %0d), %0d copies allowed lost",
             test_name, sb.delivered[0] + sb.delivered[1] + sb.delivered[2] + sb.delivered[3],
             sb.delivered[0], sb.delivered[1], sb.delivered[2], sb.delivered[3],
             sb.lost_allowed);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fail_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
