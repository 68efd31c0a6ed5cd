`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 20ns;       // test clock on clk_core
  localparam int DEPTH = 1 << 16;

  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [7:0] stimulus [DEPTH];
  string      stimulus_file;
  string      capture_file;
  int         cycles;
  int         channel;

  // DESIGN
  // The functional clocks stay low, so a flop that the test clock does not reach cannot shift.
  swf_top dut (
    .clk_core        (clock),
    .clk_cfg         (1'b0),
    .rst_core_n      (1'b1),
    .rst_cfg_n       (1'b1),
    .cycle_start     (1'b0),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_clk0         (1'b0),
    .rx0_data        (8'd0),
    .rx0_valid       (1'b0),
    .rx0_start       (1'b0),
    .rx0_end         (1'b0),
    .rx0_error       (1'b0),
    .rx_clk1         (1'b0),
    .rx1_data        (8'd0),
    .rx1_valid       (1'b0),
    .rx1_start       (1'b0),
    .rx1_end         (1'b0),
    .rx1_error       (1'b0),
    .tx_clk          (1'b0),
    .rx_clk2         (1'b0),
    .rx2_data        (8'd0),
    .rx2_valid       (1'b0),
    .rx2_start       (1'b0),
    .rx2_end         (1'b0),
    .rx2_error       (1'b0),
    .host_in_tdata   (32'd0),
    .host_in_tkeep   (4'd0),
    .host_in_tlast   (1'b0),
    .host_in_tuser   (1'b0),
    .host_in_tvalid  (1'b0),
    .host_out_tready (1'b0),
    .cfg_awaddr      (12'd0),
    .cfg_awvalid     (1'b0),
    .cfg_wdata       (32'd0),
    .cfg_wstrb       (4'd0),
    .cfg_wvalid      (1'b0),
    .cfg_bready      (1'b0),
    .cfg_araddr      (12'd0),
    .cfg_arvalid     (1'b0),
    .cfg_rready      (1'b0)
  );

  always #(PERIOD / 2) clock = ~clock;

  // SHIFT
  // Line n of the capture is scan_out after n rising edges, taken while the clock is low. The scan inputs
  // change at the same time, half a cycle ahead of the edge that takes them.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("capture=%s", capture_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "usage: +stimulus=FILE +capture=FILE +cycles=N");
    if (cycles < 1 || cycles > DEPTH)
      $fatal(1, "cycles must be 1 to %0d", DEPTH);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    channel = $fopen(capture_file, "w");
    if (channel == 0)
      $fatal(1, "cannot write %s", capture_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(channel, "%h\n", scan_out);
      scan_in = stimulus[cycle];
      @(negedge clock);
    end

    $fclose(channel);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
