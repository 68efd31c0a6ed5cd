// Reset synchronizers, port reset requests and the cycle start strobe.
module swf_reset_ctrl (
  input  logic       clk_core,
  input  logic       cfg_clock,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       scan_mode,
  input  logic       cycle_start,
  input  logic [3:0] clock_lost,        // rx0, rx1, rx2, tx
  input  logic [3:0] port_reset_bits,
  output logic       core_rst_n,
  output logic       core_in_reset,
  output logic       cfg_rst_n,
  output logic [3:0] port_reset,
  output logic       tx_drop_n,
  output logic       cycle_start_pulse
);

  // DOMAIN RESETS
  swf_reset_sync u_core_reset_sync (
    .clock       (clk_core),
    .reset_n     (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  swf_reset_sync u_cfg_reset_sync (
    .clock       (cfg_clock),
    .reset_n     (rst_cfg_n),
    .scan_mode   (scan_mode),
    .reset_out_n (cfg_rst_n)
  );

  // RESET WINDOW OF THE CLOCK GATES
  // The clock gates in front of registers with a reset open on this, so that a simulation that starts
  // in reset, with no falling edge of core_rst_n, still applies those resets at the gated edges. A gate
  // latch can go metastable when the reset asserts, which is harmless only because every register
  // behind such a gate is cleared by the same reset. The release is a timed path, closed by the first
  // rising edge after it.
  assign core_in_reset = ~core_rst_n;

  // PORT RESET REQUESTS
  // The raw reset pin sets the requests at once, so the port domains are reset without
  // waiting for the core synchronizer. Shift mode blocks the pin.
  logic request_set_n;

  assign request_set_n = rst_core_n | scan_mode;

  always_ff @(posedge clk_core or negedge request_set_n) begin
    if (!request_set_n) begin
      port_reset <= 4'b1111;
    end else begin
      port_reset <= {4{~core_rst_n}} | clock_lost | port_reset_bits;
    end
  end

  // TRANSMIT DROP
  // The pin and the registered lost decision drop the transmit ports without a tx_clk edge. The request is combinational
  // from the pin, so that its path to the transmit pins is timed. Shift mode blocks the pin, as it does every reset.
  logic tx_lost;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_lost <= 1'b0;
    end else begin
      tx_lost <= clock_lost[3];
    end
  end

  assign tx_drop_n = request_set_n & ~tx_lost;

  // CYCLE START
  logic cycle_start_synced;
  logic cycle_start_seen;

  swf_sync u_cycle_start_sync (
    .clock    (clk_core),
    .reset_n  (core_rst_n),
    .data_in  (cycle_start),
    .data_out (cycle_start_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_start_seen <= 1'b0;
    end else begin
      cycle_start_seen <= cycle_start_synced;
    end
  end

  assign cycle_start_pulse = cycle_start_synced & ~cycle_start_seen;

endmodule
