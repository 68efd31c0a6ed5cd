// Serial multiplier that gives a byte count's time on the wire plus a fixed allowance, in core cycles.
module swf_wire_time #(
  parameter int ALLOWANCE_CYCLES = 11
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic        start,
  input  logic [11:0] bytes,       // held from start until busy falls
  input  logic [9:0]  step,        // one byte in 1/256 core cycle
  output logic        busy,
  output logic [13:0] cycles       // ceil(bytes * step / 256) + ALLOWANCE_CYCLES, held until the next start
);

  // The product is built from the step's low bit up, one bit a cycle, and the sum is halved
  // each time. Dropping the halved bit loses nothing, since the floor of a floor is the floor.
  // After ten halvings the start value gives the rounding up and the allowance.
  localparam logic [13:0] START_VALUE = 14'(ALLOWANCE_CYCLES * 1024 + 1020);

  logic [10:0] step_left;    // a marker bit above the step bits still to use
  logic [13:0] sum;
  logic [14:0] total;

  assign busy  = |step_left[10:1];
  assign total = {1'b0, sum} + ({1'b0, bytes, 2'b00} & {15{step_left[0]}});

  // The clock runs only for a start and the ten steps, so the result needs no hold path. It
  // also runs in reset, for a simulation that starts there.
  logic wire_clock;

  swf_clock_gate u_gate (
    .clock       (clk_core),
    .enable      (start || busy || core_in_reset),
    .test_enable (scan_en),
    .gated_clock (wire_clock)
  );

  always_ff @(posedge wire_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_left <= '0;
      sum       <= '1;
    end else if (start) begin
      step_left <= {1'b1, step};
      sum       <= START_VALUE;
    end else begin
      step_left <= step_left >> 1;
      sum       <= total[14:1];
    end
  end

  assign cycles = sum;

endmodule
