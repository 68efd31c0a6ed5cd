// Port clock monitor that flags a clock without a toggle for 16 core cycles.
module swf_clock_monitor (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic rst_core_n,   // chip reset pin, asynchronous
  input  logic scan_mode,
  input  logic port_clock,
  output logic clock_lost
);

  localparam logic [4:0] LOST_CYCLES = 5'd16;

  // TOGGLE ON THE PORT CLOCK
  // Only the chip reset clears the toggle. The port reset that a lost clock raises must
  // not stop the toggle that ends it.
  logic port_rst_n;
  logic toggle;

  swf_reset_sync u_reset_sync (
    .clock       (port_clock),
    .reset_n     (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (port_rst_n)
  );

  always_ff @(posedge port_clock or negedge port_rst_n) begin
    if (!port_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // CORE SIDE
  logic       toggle_synced;
  logic       toggle_seen;
  logic [4:0] quiet_cycles;

  swf_sync u_toggle_sync (
    .clock    (clk_core),
    .reset_n  (core_rst_n),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen  <= 1'b0;
      quiet_cycles <= 5'd0;
    end else begin
      toggle_seen <= toggle_synced;

      if (toggle_synced != toggle_seen) begin
        quiet_cycles <= 5'd0;
      end else if (quiet_cycles != LOST_CYCLES) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
    end
  end

  assign clock_lost = quiet_cycles == LOST_CYCLES;

endmodule
