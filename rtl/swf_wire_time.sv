// Serial multiplier that gives a byte count's time on the wire plus a fixed allowance, in core cycles.
module swf_wire_time #(
  parameter int ALLOWANCE_CYCLES = 11
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        start,
  input  logic [11:0] bytes,
  input  logic [9:0]  step,        // one byte in 1/256 core cycle
  output logic        busy,
  output logic [13:0] cycles       // ceil(bytes * step / 256) + ALLOWANCE_CYCLES, held until the next start
);

  localparam int STEPS = 10;

  // The product is built from the step's low bit up, one bit a cycle, with the sum shifted
  // right each time. The start value becomes the rounding and the allowance after ten shifts.
  localparam logic [22:0] START_VALUE = 23'((ALLOWANCE_CYCLES * 256 + 255) * 1024);

  logic [3:0]  bit_index;
  logic [11:0] operand;
  logic [9:0]  multiplier;
  // verilator lint_off UNUSEDSIGNAL
  logic [22:0] sum;               // bit 0 only shifts out
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0] addend;

  assign addend = {1'b0, operand} & {13{multiplier[0]}};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy       <= 1'b0;
      bit_index  <= '0;
      operand    <= '0;
      multiplier <= '0;
      sum        <= '1;
    end else if (start) begin
      busy       <= 1'b1;
      bit_index  <= '0;
      operand    <= bytes;
      multiplier <= step;
      sum        <= START_VALUE;
    end else if (busy) begin
      sum        <= {14'(sum[22:10]) + 14'(addend), sum[9:1]};
      multiplier <= multiplier >> 1;
      bit_index  <= bit_index + 4'd1;
      busy       <= bit_index != 4'(STEPS - 1);
    end
  end

  assign cycles = sum[21:8];

endmodule
