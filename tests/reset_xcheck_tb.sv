`timescale 1ns / 100fs

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 7.5ns;
  localparam realtime PORT_PERIOD = 7.999ns;
  localparam realtime CHECK_TIME = 5us;      // after both resets are released
  localparam int      CORE_RESET_CYCLES = 8; // four clk_cfg cycles

  // CLOCKS
  // clk_cfg is clk_core divided by two. Both change in one blocking step, so that their rising edges stay aligned
  // and neither domain sees the other's new values at a shared edge. The port clocks run from their own phases.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic tx_clk = 1'b0;

  always #(CORE_PERIOD / 2) begin
    clk_core = ~clk_core;
    if (clk_core)
      clk_cfg = ~clk_cfg;
  end

  // With +tx_clk_stopped, tx_clk never toggles, so the transmit outputs must be known without any tx_clk edge.
  bit tx_clk_stopped = $test$plusargs("tx_clk_stopped");

  initial begin
    fork
      begin #1.1ns forever #(PORT_PERIOD / 2) rx_clk0 = ~rx_clk0; end
      begin #2.3ns forever #(PORT_PERIOD / 2) rx_clk1 = ~rx_clk1; end
      begin #3.7ns forever #(PORT_PERIOD / 2) rx_clk2 = ~rx_clk2; end
      begin #0.6ns if (!tx_clk_stopped) forever #(PORT_PERIOD / 2) tx_clk = ~tx_clk; end
    join
  end

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [7:0]  scan_out;
  logic [7:0]  tx0_data, tx1_data, tx2_data;
  logic        tx0_valid, tx0_start, tx0_end, tx0_error;
  logic        tx1_valid, tx1_start, tx1_end, tx1_error;
  logic        tx2_valid, tx2_start, tx2_end, tx2_error;
  logic        host_in_tready;
  logic [31:0] host_out_tdata;
  logic [3:0]  host_out_tkeep;
  logic        host_out_tlast, host_out_tuser, host_out_tvalid;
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
    .tx0_data        (tx0_data),
    .tx0_valid       (tx0_valid),
    .tx0_start       (tx0_start),
    .tx0_end         (tx0_end),
    .tx0_error       (tx0_error),
    .rx_clk1         (rx_clk1),
    .rx1_data        (8'd0),
    .rx1_valid       (1'b0),
    .rx1_start       (1'b0),
    .rx1_end         (1'b0),
    .rx1_error       (1'b0),
    .tx1_data        (tx1_data),
    .tx1_valid       (tx1_valid),
    .tx1_start       (tx1_start),
    .tx1_end         (tx1_end),
    .tx1_error       (tx1_error),
    .tx_clk          (tx_clk),
    .rx_clk2         (rx_clk2),
    .rx2_data        (8'd0),
    .rx2_valid       (1'b0),
    .rx2_start       (1'b0),
    .rx2_end         (1'b0),
    .rx2_error       (1'b0),
    .tx2_data        (tx2_data),
    .tx2_valid       (tx2_valid),
    .tx2_start       (tx2_start),
    .tx2_end         (tx2_end),
    .tx2_error       (tx2_error),
    .host_in_tdata   (32'd0),
    .host_in_tkeep   (4'd0),
    .host_in_tlast   (1'b0),
    .host_in_tuser   (1'b0),
    .host_in_tvalid  (1'b0),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tuser  (host_out_tuser),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (1'b0),
    .cfg_awaddr      (12'd0),
    .cfg_awvalid     (1'b0),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (32'd0),
    .cfg_wstrb       (4'd0),
    .cfg_wvalid      (1'b0),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (1'b0),
    .cfg_araddr      (12'd0),
    .cfg_arvalid     (1'b0),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (1'b0)
  );

  // SAMPLES
  // Control outputs are followed bit by bit and data outputs as whole buses. Each keeps its first and last unknown
  // sample, in ns after the release, and the number of such samples. Before the release only the names that start
  // unknown are kept, to show that the start is unknown.
  bit      released = 1'b0;
  realtime released_at;
  string   names [$];
  bit      control [string];
  bit      unknown_at_start [string];
  realtime first_unknown [string];
  realtime last_unknown [string];
  int      unknown_samples [string];
  int      samples = 0;

  task automatic note(input string name, input logic [31:0] value, input bit is_control);
    realtime now = $realtime - released_at;
    if (!control.exists(name)) begin
      names.push_back(name);
      control[name] = is_control;
      unknown_samples[name] = 0;
    end
    if (!$isunknown(value))
      return;
    if (!released) begin
      unknown_at_start[name] = 1'b1;
    end else begin
      if (unknown_samples[name] == 0)
        first_unknown[name] = now;
      last_unknown[name] = now;
      unknown_samples[name]++;
    end
  endtask

  task automatic sample_control(input string name, input logic [7:0] value, input int width = 1);
    for (int index = 0; index < width; index++)
      note(width == 1 ? name : $sformatf("%s[%0d]", name, index), value[index], 1'b1);
  endtask

  task automatic sample_outputs;
    if (released)
      samples++;
    sample_control("host_in_tready", host_in_tready);
    sample_control("host_out_tvalid", host_out_tvalid);
    sample_control("host_out_tlast", host_out_tlast);
    sample_control("host_out_tuser", host_out_tuser);
    sample_control("host_out_tkeep", host_out_tkeep, 4);
    sample_control("tx0_valid", tx0_valid);
    sample_control("tx0_start", tx0_start);
    sample_control("tx0_end", tx0_end);
    sample_control("tx0_error", tx0_error);
    sample_control("tx1_valid", tx1_valid);
    sample_control("tx1_start", tx1_start);
    sample_control("tx1_end", tx1_end);
    sample_control("tx1_error", tx1_error);
    sample_control("tx2_valid", tx2_valid);
    sample_control("tx2_start", tx2_start);
    sample_control("tx2_end", tx2_end);
    sample_control("tx2_error", tx2_error);
    sample_control("cfg_awready", cfg_awready);
    sample_control("cfg_wready", cfg_wready);
    sample_control("cfg_arready", cfg_arready);
    sample_control("cfg_bvalid", cfg_bvalid);
    sample_control("cfg_rvalid", cfg_rvalid);
    sample_control("cfg_bresp", cfg_bresp, 2);
    sample_control("cfg_rresp", cfg_rresp, 2);
    sample_control("scan_out", scan_out, 8);
    note("tx0_data", tx0_data, 1'b0);
    note("tx1_data", tx1_data, 1'b0);
    note("tx2_data", tx2_data, 1'b0);
    note("host_out_tdata", host_out_tdata, 1'b0);
    note("cfg_rdata", cfg_rdata, 1'b0);
  endtask

  // Outputs are taken in the middle of every clk_core and every tx_clk cycle.
  always @(negedge clk_core) sample_outputs();
  always @(negedge tx_clk) sample_outputs();

  // RESET
  // The design runs a few cycles from its unknown start before both resets are asserted together for their
  // minimum lengths, from one falling edge of clk_core to another.
  initial begin
    automatic int passed = 0;
    automatic int failed = 0;
    automatic int started_unknown = 0;

    repeat (4) @(negedge clk_core);
    foreach (names[i])
      if (control[names[i]] && unknown_at_start.exists(names[i]))
        started_unknown++;
    $display("%0d control output bits unknown before the resets", started_unknown);
    if (started_unknown == 0)
      $error("no control output started unknown, so the check shows nothing");
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    released_at = $realtime;
    released = 1'b1;
    $display("resets released at %0.1f ns, tx_clk %s", released_at, tx_clk_stopped ? "stopped" : "running");

    #(CHECK_TIME);

    // REPORT
    foreach (names[i]) begin
      automatic string name = names[i];
      automatic string seen = "known throughout";
      if (unknown_samples[name] != 0)
        seen = $sformatf("unknown in %0d of %0d samples, from %0.2f ns to %0.2f ns after the release",
                         unknown_samples[name], samples, first_unknown[name], last_unknown[name]);
      if (!control[name]) begin
        $display("NOTE %s %s", name, seen);
      end else if (unknown_samples[name] != 0) begin
        failed++;
        $display("FAIL %s %s", name, seen);
      end else begin
        passed++;
        $display("PASS %s", name);
      end
    end
    $display("%0d samples to %0.1f ns", samples, $realtime);
    $display("outputs: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("%0d control output bits were unknown after the resets", failed);
    $finish;
  end

endmodule
