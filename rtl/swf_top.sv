// Four-port cut-through TSN switch fabric.
module swf_top (
  // CORE CLOCKS, RESETS AND STROBE
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        cycle_start,

  // TEST
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // LINE PORT 0
  input  logic        rx_clk0,
  input  logic [7:0]  rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_start,
  input  logic        rx0_end,
  input  logic        rx0_error,
  output logic [7:0]  tx0_data,
  output logic        tx0_valid,
  output logic        tx0_start,
  output logic        tx0_end,
  output logic        tx0_error,

  // LINE PORT 1
  input  logic        rx_clk1,
  input  logic [7:0]  rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_start,
  input  logic        rx1_end,
  input  logic        rx1_error,
  output logic [7:0]  tx1_data,
  output logic        tx1_valid,
  output logic        tx1_start,
  output logic        tx1_end,
  output logic        tx1_error,

  // TRANSMIT CLOCK
  input  logic        tx_clk,

  // LINE PORT 2
  input  logic        rx_clk2,
  input  logic [7:0]  rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_start,
  input  logic        rx2_end,
  input  logic        rx2_error,
  output logic [7:0]  tx2_data,
  output logic        tx2_valid,
  output logic        tx2_start,
  output logic        tx2_end,
  output logic        tx2_error,

  // HOST IN
  input  logic [31:0] host_in_tdata,
  input  logic [3:0]  host_in_tkeep,
  input  logic        host_in_tlast,
  input  logic        host_in_tuser,
  input  logic        host_in_tvalid,
  output logic        host_in_tready,

  // HOST OUT
  output logic [31:0] host_out_tdata,
  output logic [3:0]  host_out_tkeep,
  output logic        host_out_tlast,
  output logic        host_out_tuser,
  output logic        host_out_tvalid,
  input  logic        host_out_tready,

  // CONTROL
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready
);

  import swf_pkg::*;

  // CLOCK ROOTS
  logic       cfg_clock;
  logic [2:0] rx_clock;
  logic       tx_clock_free;
  logic       tx_clock;

  swf_clock_mux u_cfg_clock_mux (
    .clock_functional (clk_cfg),
    .clock_test       (clk_core),
    .select_test      (scan_mode),
    .clock_out        (cfg_clock)
  );

  swf_clock_mux u_rx0_clock_mux (
    .clock_functional (rx_clk0),
    .clock_test       (clk_core),
    .select_test      (scan_mode),
    .clock_out        (rx_clock[0])
  );

  swf_clock_mux u_rx1_clock_mux (
    .clock_functional (rx_clk1),
    .clock_test       (clk_core),
    .select_test      (scan_mode),
    .clock_out        (rx_clock[1])
  );

  swf_clock_mux u_rx2_clock_mux (
    .clock_functional (rx_clk2),
    .clock_test       (clk_core),
    .select_test      (scan_mode),
    .clock_out        (rx_clock[2])
  );

  swf_clock_mux u_tx_clock_mux (
    .clock_functional (tx_clk),
    .clock_test       (clk_core),
    .select_test      (scan_mode),
    .clock_out        (tx_clock_free)
  );

  // RESETS AND CLOCK MONITORS
  logic       core_rst_n;
  logic       core_in_reset;
  logic       cfg_rst_n;
  logic [3:0] clock_lost;                 // rx0, rx1, rx2, tx
  logic [3:0] port_reset_bits;
  logic [3:0] port_reset;
  logic       tx_drop_n;
  logic       cycle_start_pulse;

  swf_reset_ctrl u_reset_ctrl (
    .clk_core          (clk_core),
    .cfg_clock         (cfg_clock),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .scan_mode         (scan_mode),
    .cycle_start       (cycle_start),
    .clock_lost        (clock_lost),
    .port_reset_bits   (port_reset_bits),
    .core_rst_n        (core_rst_n),
    .core_in_reset     (core_in_reset),
    .cfg_rst_n         (cfg_rst_n),
    .port_reset        (port_reset),
    .tx_drop_n         (tx_drop_n),
    .cycle_start_pulse (cycle_start_pulse)
  );

  for (genvar n = 0; n < 3; n++) begin : g_rx_monitor
    swf_clock_monitor u_monitor (
      .clk_core   (clk_core),
      .core_rst_n (core_rst_n),
      .rst_core_n (rst_core_n),
      .scan_mode  (scan_mode),
      .port_clock (rx_clock[n]),
      .clock_lost (clock_lost[n])
    );
  end

  swf_clock_monitor u_tx_monitor (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .port_clock (tx_clock_free),
    .clock_lost (clock_lost[3])
  );

  // CONFIGURATION
  logic                      request_valid;
  logic                      request_write;
  logic [11:0]               request_address;
  logic [31:0]               request_wdata;
  logic [3:0]                request_wstrb;
  logic                      response_valid;
  logic [31:0]               response_rdata;
  logic [1:0]                response_code;

  logic                      tx_stop;
  logic                      tx_stopped;
  logic [3:0]                saf_limit;
  logic [15:0]               age_period;
  logic [1:0][10:0]          max_frame;
  logic [8:0]                byte_time;
  logic                      check_write;
  port_config_t [3:0]        port_config;
  logic [3:0]                gate_enable;
  logic [3:0][4:0]           gate_length;
  logic [3:0]                gate_write;
  logic [3:0]                gate_index;
  gate_entry_t               gate_wdata;
  gate_entry_t [3:0]         gate_rdata;
  logic                      table_valid;
  logic                      table_write;
  logic                      table_way;
  logic [7:0]                table_index;
  logic [63:0]               table_wdata;
  logic                      table_done;
  logic [63:0]               table_rdata;
  logic [3:0]                port_in_reset;
  logic [3:0]                saf_mode;
  logic [3:0][7:0][1:0]      count_add;

  swf_cfg u_cfg (
    .cfg_clock        (cfg_clock),
    .cfg_rst_n        (cfg_rst_n),
    .core_rst_n       (core_rst_n),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .response_valid   (response_valid),
    .response_rdata   (response_rdata),
    .response_code    (response_code)
  );

  swf_regs u_regs (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .core_in_reset    (core_in_reset),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .response_valid   (response_valid),
    .response_rdata   (response_rdata),
    .response_code    (response_code),
    .tx_stop          (tx_stop),
    .port_reset_bits  (port_reset_bits),
    .saf_limit        (saf_limit),
    .age_period       (age_period),
    .max_frame        (max_frame),
    .byte_time        (byte_time),
    .check_write      (check_write),
    .port_config      (port_config),
    .gate_enable      (gate_enable),
    .gate_length      (gate_length),
    .gate_write       (gate_write),
    .gate_index       (gate_index),
    .gate_wdata       (gate_wdata),
    .gate_rdata       (gate_rdata),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_way        (table_way),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .tx_stopped       (tx_stopped),
    .clock_lost       (clock_lost),
    .port_in_reset    (port_in_reset),
    .saf_mode         (saf_mode),
    .count_add        (count_add)
  );

  // INGRESS
  logic [3:0]        in_valid;
  word_t [3:0]       in_word;
  logic [3:0]        in_read;
  logic [3:0]        ingress_down;
  logic [3:0]        rule_break;
  logic              host_pace;

  // BYTE TIME STEPS
  // The gate check rounds a byte up by one unit and the host pace rounds it down by one.
  logic [9:0]        check_step;
  logic [8:0]        pace_step;

  assign check_step = 10'(byte_time) + 10'd1;
  assign pace_step  = byte_time - 9'd1;

  swf_rx_port #(.PORT(0)) u_rx_port0 (
    .rx_clock   (rx_clock[0]),
    .rx_data    (rx0_data),
    .rx_valid   (rx0_valid),
    .rx_start   (rx0_start),
    .rx_end     (rx0_end),
    .rx_error   (rx0_error),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .port_reset (port_reset[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .in_valid   (in_valid[0]),
    .in_word    (in_word[0]),
    .in_read    (in_read[0]),
    .port_down  (ingress_down[0]),
    .overflow   (rule_break[0])
  );

  swf_rx_port #(.PORT(1)) u_rx_port1 (
    .rx_clock   (rx_clock[1]),
    .rx_data    (rx1_data),
    .rx_valid   (rx1_valid),
    .rx_start   (rx1_start),
    .rx_end     (rx1_end),
    .rx_error   (rx1_error),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .port_reset (port_reset[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .in_valid   (in_valid[1]),
    .in_word    (in_word[1]),
    .in_read    (in_read[1]),
    .port_down  (ingress_down[1]),
    .overflow   (rule_break[1])
  );

  swf_rx_port #(.PORT(2)) u_rx_port2 (
    .rx_clock   (rx_clock[2]),
    .rx_data    (rx2_data),
    .rx_valid   (rx2_valid),
    .rx_start   (rx2_start),
    .rx_end     (rx2_end),
    .rx_error   (rx2_error),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .port_reset (port_reset[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .in_valid   (in_valid[2]),
    .in_word    (in_word[2]),
    .in_read    (in_read[2]),
    .port_down  (ingress_down[2]),
    .overflow   (rule_break[2])
  );

  swf_host_rx u_host_rx (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .host_in_tdata  (host_in_tdata),
    .host_in_tkeep  (host_in_tkeep),
    .host_in_tlast  (host_in_tlast),
    .host_in_tuser  (host_in_tuser),
    .host_in_tvalid (host_in_tvalid),
    .host_in_tready (host_in_tready),
    .pace           (host_pace),
    .pace_step      (pace_step),
    .in_valid       (in_valid[3]),
    .in_word        (in_word[3]),
    .in_read        (in_read[3]),
    .rule_break     (rule_break[3])
  );

  assign ingress_down[3] = 1'b0;

  // PARSERS
  logic [3:0]             lookup_valid;
  logic [3:0][47:0]       lookup_mac;
  logic [3:0][11:0]       lookup_vid;
  logic [3:0]             lookup_accept;
  logic [3:0]             lookup_done;
  logic [3:0][3:0]        lookup_mask;
  logic [3:0]             learn_valid;
  logic [3:0][47:0]       learn_mac;
  logic [3:0][11:0]       learn_vid;
  logic [3:0]             learn_accept;
  logic [3:0]             request_valid_port;
  logic [3:0][3:0]        request_mask;
  logic [3:0]             request_class;
  logic [3:0]             request_store_only;
  logic [3:0]             response_valid_port;
  logic [3:0][3:0]        response_bypass;
  logic [3:0][3:0]        response_store;
  logic [3:0]             xbar_valid;
  word_t [3:0]            xbar_word;
  logic [3:0][3:0]        xbar_dest;
  logic [3:0][3:0]        xbar_bypass;
  logic [3:0]             xbar_class;
  logic [3:0][3:0]        xbar_taken;
  logic [3:0]             pace_port;
  logic [2:0][3:0]        tx_fill;
  logic [3:0]             count_frames_in;
  logic [3:0]             count_errors_in;
  logic [3:0][1:0]        count_drops;

  for (genvar p = 0; p < 4; p++) begin : g_parser
    swf_parser #(.PORT(p)) u_parser (
      .clk_core        (clk_core),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .core_in_reset   (core_in_reset),
      .in_valid        (in_valid[p]),
      .in_word         (in_word[p]),
      .in_read         (in_read[p]),
      .port_down       (ingress_down[p]),
      .port_config     (port_config[p]),
      .saf_limit       (saf_limit),
      .lookup_valid    (lookup_valid[p]),
      .lookup_mac      (lookup_mac[p]),
      .lookup_vid      (lookup_vid[p]),
      .lookup_accept   (lookup_accept[p]),
      .lookup_done     (lookup_done[p]),
      .lookup_mask     (lookup_mask[p]),
      .learn_valid     (learn_valid[p]),
      .learn_mac       (learn_mac[p]),
      .learn_vid       (learn_vid[p]),
      .learn_accept    (learn_accept[p]),
      .request_valid   (request_valid_port[p]),
      .request_mask    (request_mask[p]),
      .request_class   (request_class[p]),
      .request_store_only (request_store_only[p]),
      .response_valid  (response_valid_port[p]),
      .response_bypass (response_bypass[p]),
      .response_store  (response_store[p]),
      .xbar_valid      (xbar_valid[p]),
      .xbar_word       (xbar_word[p]),
      .xbar_dest       (xbar_dest[p]),
      .xbar_bypass     (xbar_bypass[p]),
      .xbar_class      (xbar_class[p]),
      .xbar_taken      (xbar_taken[p]),
      .pace            (pace_port[p]),
      .tx_fill         (p == 3 ? tx_fill : '0),
      .pace_step       (pace_step),
      .saf_mode        (saf_mode[p]),
      .count_frames_in (count_frames_in[p]),
      .count_errors_in (count_errors_in[p]),
      .count_drops     (count_drops[p])
    );
  end

  assign host_pace = pace_port[3];

  // LOOKUP
  swf_lookup u_lookup (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_mac    (lookup_mac),
    .lookup_vid    (lookup_vid),
    .lookup_accept (lookup_accept),
    .lookup_done   (lookup_done),
    .lookup_mask   (lookup_mask),
    .learn_valid   (learn_valid),
    .learn_mac     (learn_mac),
    .learn_vid     (learn_vid),
    .learn_accept  (learn_accept),
    .table_valid   (table_valid),
    .table_write   (table_write),
    .table_way     (table_way),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .age_period    (age_period)
  );

  // GATE SCHEDULERS
  logic [3:0][1:0]        gate_open;
  logic [3:0][1:0]        cut_fits;
  logic [3:0][1:0]        stored_fits;
  logic [3:0][1:0]        stored_new;
  logic [3:0][1:0][11:0]  stored_bytes;
  logic [1:0][13:0]       cut_threshold;
  logic [1:0]             cut_valid;
  logic [3:0][1:0]        stored_valid;
  logic [3:0][1:0][13:0]  stored_threshold;

  swf_window_time u_window_time (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .core_in_reset    (core_in_reset),
    .check_step       (check_step),
    .check_write      (check_write),
    .max_frame        (max_frame),
    .stored_new       (stored_new[2:0]),
    .stored_bytes     (stored_bytes[2:0]),
    .cut_threshold    (cut_threshold),
    .cut_valid        (cut_valid),
    .stored_valid     (stored_valid[2:0]),
    .stored_threshold (stored_threshold[2:0])
  );

  // The host egress's gate only decides when a stored frame may start to be read out.
  assign stored_valid[3]     = 2'b00;
  assign stored_threshold[3] = '1;

  for (genvar p = 0; p < 4; p++) begin : g_gate
    swf_gate_sched #(.PORT(p)) u_gate_sched (
      .clk_core          (clk_core),
      .core_rst_n        (core_rst_n),
      .scan_en           (scan_en),
      .core_in_reset     (core_in_reset),
      .cycle_start_pulse (cycle_start_pulse),
      .enable            (gate_enable[p]),
      .length            (gate_length[p]),
      .entry_write       (gate_write[p]),
      .entry_index       (gate_index),
      .entry_data        (gate_wdata),
      .entry_rdata       (gate_rdata[p]),
      .cut_threshold     (cut_threshold),
      .cut_valid         (cut_valid),
      .check_write       (check_write),
      .stored_new        (stored_new[p]),
      .stored_valid      (stored_valid[p]),
      .stored_threshold  (stored_threshold[p]),
      .gate_open         (gate_open[p]),
      .cut_fits          (cut_fits[p]),
      .stored_fits       (stored_fits[p])
    );
  end

  // ARBITER
  logic [3:0]        egress_up;
  logic [3:0]        egress_done;
  logic [3:0][1:0]   buffer_release;
  logic [3:0][1:0]   stored_ready;
  logic [1:0]        host_accept;
  logic [3:0][1:0]   grant_start;
  logic              line_busy;

  swf_arbiter u_arbiter (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .request_valid      (request_valid_port),
    .request_mask       (request_mask),
    .request_class      (request_class),
    .request_store_only (request_store_only),
    .response_valid     (response_valid_port),
    .response_bypass    (response_bypass),
    .response_store     (response_store),
    .egress_up          (egress_up),
    .egress_done        (egress_done),
    .buffer_release     (buffer_release),
    .stored_ready       (stored_ready),
    .host_accept        (host_accept),
    .cut_fits           (cut_fits),
    .stored_fits        (stored_fits),
    .tx_stop            (tx_stop),
    .line_busy          (line_busy),
    .grant_start        (grant_start)
  );

  // CROSSBAR
  logic [3:0]        out_valid;
  word_t [3:0]       out_word;
  target_t [3:0]     out_target;
  logic [3:0][1:0]   out_ingress;

  swf_crossbar u_crossbar (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .xbar_valid  (xbar_valid),
    .xbar_word   (xbar_word),
    .xbar_dest   (xbar_dest),
    .xbar_bypass (xbar_bypass),
    .xbar_class  (xbar_class),
    .xbar_taken  (xbar_taken),
    .out_valid   (out_valid),
    .out_word    (out_word),
    .out_target  (out_target),
    .out_ingress (out_ingress)
  );

  // EGRESS
  logic [2:0]        tx_write;
  word_t [2:0]       tx_word;
  logic [2:0][3:0]   tx_level;
  logic [2:0]        tx_idle;
  logic [2:0]        stomped;
  logic [3:0]        egress_down;
  logic              host_valid;
  word_t             host_word;
  logic              host_ready;
  logic [3:0]        count_cut_through;
  logic [3:0]        count_stored;
  logic [3:0]        count_stomps;
  logic [3:0]        count_discards;
  logic [3:0][1:0]   host_accept_port;

  for (genvar p = 0; p < 4; p++) begin : g_egress
    logic  line_write;
    word_t line_word;
    logic  stream_valid;
    word_t stream_word;

    swf_egress #(.PORT(p)) u_egress (
      .clk_core          (clk_core),
      .core_rst_n        (core_rst_n),
      .scan_en           (scan_en),
      .core_in_reset     (core_in_reset),
      .egress_down       (egress_down[p]),
      .in_valid          (out_valid[p]),
      .in_word           (out_word[p]),
      .in_target         (out_target[p]),
      .in_ingress        (out_ingress[p]),
      .grant_start       (grant_start[p]),
      .egress_done       (egress_done[p]),
      .buffer_release    (buffer_release[p]),
      .stored_ready      (stored_ready[p]),
      .host_accept       (host_accept_port[p]),
      .stored_new        (stored_new[p]),
      .stored_bytes      (stored_bytes[p]),
      .gate_open         (gate_open[p]),
      .tx_write          (line_write),
      .tx_word           (line_word),
      .tx_level          (p < 3 ? tx_level[p % 3] : 4'd0),
      .host_valid        (stream_valid),
      .host_word         (stream_word),
      .host_ready        (p == 3 ? host_ready : 1'b0),
      .count_cut_through (count_cut_through[p]),
      .count_stored      (count_stored[p]),
      .count_stomps      (count_stomps[p]),
      .count_discards    (count_discards[p])
    );

    if (p < 3) begin : g_line
      assign tx_write[p] = line_write;
      assign tx_word[p]  = line_word;
    end else begin : g_host
      assign host_valid = stream_valid;
      assign host_word  = stream_word;
    end
  end

  assign host_accept = host_accept_port[3];

  for (genvar p = 0; p < 3; p++) begin : g_egress_down
    assign egress_down[p] = port_in_reset[3];
  end

  assign egress_down[3] = 1'b0;

  // TRANSMIT ROOM
  // A host frame that cuts through is paced by BYTE_TIME, which can be set faster than the line. Its parser takes the
  // level of each transmit buffer that it feeds, registered here, and holds the next word while the buffer would
  // overflow with it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_fill <= '0;
    end else begin
      for (int n = 0; n < 3; n++) begin
        tx_fill[n] <= tx_level[n];
      end
    end
  end
  assign egress_up = ~egress_down;

  // TRANSMIT CLOCK STOP
  swf_tx_clock_ctrl u_tx_clock_ctrl (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .tx_clock_free (tx_clock_free),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .port_reset    (port_reset[3]),
    .stop_request  (tx_stop),
    .line_busy     (line_busy),
    .tx_idle       (tx_idle),
    .tx_clock      (tx_clock),
    .tx_stopped    (tx_stopped)
  );

  // LINE TRANSMIT
  logic [2:0][7:0] tx_data;
  logic [2:0]      tx_valid;
  logic [2:0]      tx_start;
  logic [2:0]      tx_end;
  logic [2:0]      tx_error;
  logic [2:0]      tx_port_down;

  for (genvar n = 0; n < 3; n++) begin : g_tx_port
    swf_tx_port #(.PORT(n)) u_tx_port (
      .clk_core      (clk_core),
      .core_rst_n    (core_rst_n),
      .port_reset    (port_reset[3]),
      .tx_drop_n     (tx_drop_n),
      .scan_mode     (scan_mode),
      .tx_write      (tx_write[n]),
      .tx_word       (tx_word[n]),
      .tx_level      (tx_level[n]),
      .tx_clock      (tx_clock),
      .tx_clock_free (tx_clock_free),
      .tx_data       (tx_data[n]),
      .tx_valid      (tx_valid[n]),
      .tx_start      (tx_start[n]),
      .tx_end        (tx_end[n]),
      .tx_error      (tx_error[n]),
      .tx_idle       (tx_idle[n]),
      .port_down     (tx_port_down[n]),
      .stomped       (stomped[n])
    );
  end

  assign tx0_data  = tx_data[0];
  assign tx0_valid = tx_valid[0];
  assign tx0_start = tx_start[0];
  assign tx0_end   = tx_end[0];
  assign tx0_error = tx_error[0];
  assign tx1_data  = tx_data[1];
  assign tx1_valid = tx_valid[1];
  assign tx1_start = tx_start[1];
  assign tx1_end   = tx_end[1];
  assign tx1_error = tx_error[1];
  assign tx2_data  = tx_data[2];
  assign tx2_valid = tx_valid[2];
  assign tx2_start = tx_start[2];
  assign tx2_end   = tx_end[2];
  assign tx2_error = tx_error[2];

  // HOST TRANSMIT
  swf_host_tx u_host_tx (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .host_valid      (host_valid),
    .host_word       (host_word),
    .host_ready      (host_ready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tuser  (host_out_tuser),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready)
  );

  // STATUS AND COUNTERS
  assign port_in_reset[0] = ingress_down[0];
  assign port_in_reset[1] = ingress_down[1];
  assign port_in_reset[2] = ingress_down[2];
  assign port_in_reset[3] = tx_port_down[0];

  for (genvar p = 0; p < 4; p++) begin : g_count
    logic stomp_line;

    if (p < 3) begin : g_line
      assign stomp_line = stomped[p];
    end else begin : g_host
      assign stomp_line = 1'b0;
    end

    assign count_add[p][COUNT_FRAMES_IN]   = {1'b0, count_frames_in[p]};
    assign count_add[p][COUNT_ERRORS_IN]   = {1'b0, count_errors_in[p]};
    assign count_add[p][COUNT_DROPS]       = count_drops[p];
    assign count_add[p][COUNT_CUT_THROUGH] = {1'b0, count_cut_through[p]};
    assign count_add[p][COUNT_STORED]      = {1'b0, count_stored[p]};
    assign count_add[p][COUNT_STOMPS]      = 2'(count_stomps[p]) + 2'(stomp_line);
    assign count_add[p][COUNT_DISCARDS]    = {1'b0, count_discards[p]};
    assign count_add[p][COUNT_RULE_BREAKS] = {1'b0, rule_break[p]};
  end

  // SCAN
  // Chains are stitched after placement, so the outputs stay low in the RTL.
  assign scan_out = 8'd0;

endmodule
