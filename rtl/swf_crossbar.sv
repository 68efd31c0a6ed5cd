// Four-output word crossbar with round robin among ingress ports.
module swf_crossbar
  import swf_pkg::*;
(
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic [3:0]      xbar_valid,
  input  word_t [3:0]     xbar_word,
  input  logic [3:0][3:0] xbar_dest,
  input  logic [3:0][3:0] xbar_bypass,
  input  logic [3:0]      xbar_class,
  output logic [3:0][3:0] xbar_taken,
  output logic [3:0]      out_valid,
  output word_t [3:0]     out_word,
  output target_t [3:0]   out_target,
  output logic [3:0][1:0] out_ingress
);

  // First candidate after the last winner.
  function automatic logic [3:0] round_robin(input logic [3:0] candidates, input logic [1:0] last);
    logic [3:0] pick;
    logic       found;
    logic [1:0] index;
    pick  = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (candidates[index] && !found) begin
        pick[index] = 1'b1;
        found       = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        encode = 2'(i);
      end
    end
  endfunction

  // OUTPUTS
  // The lookup never returns a frame to its ingress port, so input d is left off output d. Each slice of the word has
  // its own copy of the grant, kept apart in synthesis, so that no select tree spans the 70 multiplexers of an output.
  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = 18;   // the last slice holds the remaining 16 bits

  for (genvar d = 0; d < PORTS; d++) begin : g_output
    logic [3:0] request;
    logic [3:0] grant;
    logic [1:0] last;
    target_t    selected_target;

    always_comb begin
      for (int i = 0; i < PORTS; i++) begin
        request[i] = (i != d) && xbar_valid[i] && xbar_dest[i][d];
      end
    end

    assign grant = round_robin(request, last);

    for (genvar i = 0; i < PORTS; i++) begin : g_taken
      assign xbar_taken[i][d] = grant[i];
    end

    always_comb begin
      selected_target = TARGET_BYPASS;
      for (int i = 0; i < PORTS; i++) begin
        if (grant[i] && !xbar_bypass[i][d]) begin
          selected_target = xbar_class[i] ? TARGET_BUFFER1 : TARGET_BUFFER0;
        end
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW   = s * SLICE_WIDTH;
      localparam int WIDTH = (s == SLICES - 1) ? $bits(word_t) - LOW : SLICE_WIDTH;

      logic [PORTS-1:0][WIDTH-1:0] slice_in;
      logic [WIDTH-1:0]            slice_out;

      for (genvar i = 0; i < PORTS; i++) begin : g_input
        assign slice_in[i] = xbar_word[i][LOW +: WIDTH];
      end

      swf_crossbar_slice #(
        .WIDTH (WIDTH)
      ) u_slice (
        .request  (request),
        .last     (last),
        .words    (slice_in),
        .selected (slice_out)
      );

      always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
          out_word[d][LOW +: WIDTH] <= '0;
        end else begin
          out_word[d][LOW +: WIDTH] <= slice_out;
        end
      end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        last           <= 2'(d);
        out_valid[d]   <= 1'b0;
        out_target[d]  <= TARGET_BYPASS;
        out_ingress[d] <= '0;
      end else begin
        out_valid[d]   <= |request;
        out_target[d]  <= selected_target;
        out_ingress[d] <= encode(grant);
        if (|request) begin
          last <= encode(grant);
        end
      end
    end
  end

endmodule
