// Reset synchronizer that asserts at once and releases after two clock edges.
module swf_reset_sync (
  input  logic clock,
  input  logic reset_n,      // asynchronous, active low
  input  logic scan_mode,
  output logic reset_out_n
);

  // ASYNCHRONOUS INPUT
  // The input is blocked in shift mode so that both flops stay on the chain.
  logic reset_in_n;

  assign reset_in_n = reset_n | scan_mode;

  // STAGES
  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // OUTPUT
  assign reset_out_n = stage2 | scan_mode;

endmodule
