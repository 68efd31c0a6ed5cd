`timescale 1ns / 100fs

// Reset synchronizer model with a drawn delay on its reset tree and a first stage that can release one edge late.
module swf_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  import sync_model_pkg::*;

  logic reset_in_n;

  assign reset_in_n = reset_n | scan_mode;

  // RESET TREE
  // Each assertion draws a delay and the release that follows keeps it, so that a pulse reaches the flops whole.
  // A delay is never shorter than what is still pending, which keeps the edges in order.
  logic    tree_n = 1'b0;
  realtime delay = 0.0;
  realtime pending = 0.0;
  realtime released = -1.0e6;
  bit      tree_seeded;
  bit      stage_seeded;

  always @(reset_in_n) begin
    if (!tree_seeded) begin
      seed_process($sformatf("%m"), 32'd2);
      tree_seeded = 1'b1;
    end
    if (reset_in_n !== 1'b1) begin
      delay = tree_delay();
      if ($realtime + delay < pending)
        delay = pending - $realtime;
    end
    pending = $realtime + delay;
    tree_n <= #(delay) reset_in_n;
  end

  always @(posedge tree_n)
    released = $realtime;

  always @(negedge tree_n)
    reset_asserted[$sformatf("%m")] = $realtime;

  // STAGES
  logic stage1;
  logic stage2;

  always @(posedge clock or negedge tree_n) begin
    if (!tree_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      if (!stage_seeded) begin
        seed_process($sformatf("%m"), 32'd3);
        stage_seeded = 1'b1;
      end
      stage1 <= !resolves_late(released);
      stage2 <= stage1;
    end
  end

  assign reset_out_n = stage2 | scan_mode;

endmodule
