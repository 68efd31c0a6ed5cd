// Two-flop synchronizer for a level or a Gray-coded bus.
module swf_sync #(
  parameter int                 WIDTH       = 1,
  parameter bit                 HAS_RESET   = 1'b1,  // 0 leaves reset_n unused
  parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // STAGES
  logic [WIDTH-1:0] stage1;  // metastable stage, takes the asynchronous input
  logic [WIDTH-1:0] stage2;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage1 <= RESET_VALUE;
        stage2 <= RESET_VALUE;
      end else begin
        stage1 <= data_in;
        stage2 <= stage1;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clock) begin
      stage1 <= data_in;
      stage2 <= stage1;
    end

    logic unused_reset;
    assign unused_reset = reset_n;
  end

  assign data_out = stage2;

endmodule
