// Transmit clock stop: request handshake, idle check and the gate at the root.
module swf_tx_clock_ctrl (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       tx_clock_free,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       port_reset,      // transmit domain request, clk_core
  input  logic       stop_request,
  input  logic       line_busy,
  input  logic [2:0] tx_idle,
  output logic       tx_clock,
  output logic       tx_stopped
);

  // REQUEST
  // The request is passed on only once no granted line frame is still on its way to a
  // transmit buffer, and it stays passed until it is withdrawn.
  logic stop_passed;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stop_passed <= 1'b0;
    end else begin
      stop_passed <= stop_request & (stop_passed | ~line_busy);
    end
  end

  // TRANSMIT DOMAIN
  // The domain reset clears the stop flag, so the gate is open while the domain is reset
  // and the output stages get the edges that end their frames.
  logic tx_rst_n;
  logic stop_synced;
  logic clock_stopped;

  swf_reset_sync u_reset_sync (
    .clock       (tx_clock_free),
    .reset_n     (~port_reset),
    .scan_mode   (scan_mode),
    .reset_out_n (tx_rst_n)
  );

  swf_sync u_stop_sync (
    .clock    (tx_clock_free),
    .reset_n  (tx_rst_n),
    .data_in  (stop_passed),
    .data_out (stop_synced)
  );

  always_ff @(posedge tx_clock_free or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      clock_stopped <= 1'b0;
    end else begin
      clock_stopped <= stop_synced & (&tx_idle);
    end
  end

  // GATE
  swf_clock_gate u_gate (
    .clock       (tx_clock_free),
    .enable      (~clock_stopped),
    .test_enable (scan_en),
    .gated_clock (tx_clock)
  );

  // STATUS
  swf_sync u_stopped_sync (
    .clock    (clk_core),
    .reset_n  (core_rst_n),
    .data_in  (clock_stopped),
    .data_out (tx_stopped)
  );

endmodule
