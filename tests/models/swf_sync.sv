`timescale 1ns / 100fs

// Two-flop synchronizer model whose first stage can take a late input change one edge late.
module swf_sync #(
  parameter int               WIDTH       = 1,
  parameter bit               HAS_RESET   = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  import sync_model_pkg::*;

  // INPUT HISTORY
  logic [WIDTH-1:0] current;
  logic [WIDTH-1:0] previous;         // each bit's value before its last change
  realtime          changed [WIDTH];

  initial begin
    foreach (changed[b])
      changed[b] = -1.0e6;
  end

  always @(data_in) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (data_in[b] !== current[b]) begin
        previous[b] = current[b];
        changed[b]  = $realtime;
      end
    end
    current = data_in;
  end

  // FIRST STAGE
  // Each bit resolves on its own, so a bus that changes in several bits at once, as a cleared pointer does, can be
  // taken as a mix of its old and new values.
  bit seeded;

  function automatic logic [WIDTH-1:0] resolved();
    logic [WIDTH-1:0] value;
    if (!seeded) begin
      seed_process($sformatf("%m"), 32'd1);
      seeded = 1'b1;
    end
    value = data_in;
    for (int b = 0; b < WIDTH; b++) begin
      if (resolves_late(changed[b]))
        value[b] = previous[b];
    end
    return value;
  endfunction

  // STAGES
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  if (HAS_RESET) begin : g_reset
    always @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= resolved();
        stage2 <= stage1;
      end
    end
  end else begin : g_no_reset
    always @(posedge clock) begin
      stage1 <= resolved();
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

  // PROBE
  sync_probe probe;

  initial begin
    probe = new;
    probes[$sformatf("%m")] = probe;
  end

  always @(data_in or data_out) begin
    if (probe != null) begin
      probe.data_in  = 64'(data_in);
      probe.data_out = 64'(data_out);
    end
  end

endmodule
