// One slice of a crossbar output: its own copy of the round-robin grant and the word multiplexer.
module swf_crossbar_slice #(
  parameter int WIDTH = 18
) (
  input  logic [3:0]            request,
  input  logic [1:0]            last,
  input  logic [3:0][WIDTH-1:0] words,
  output logic [WIDTH-1:0]      selected
);

  logic [3:0] grant;
  logic       found;
  logic [1:0] index;

  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found        = 1'b1;
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        selected = selected | words[i];
      end
    end
  end

endmodule
