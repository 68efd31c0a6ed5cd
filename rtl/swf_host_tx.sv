// Host transmit port: 64-to-32 unpacker and a two-entry AXI4-Stream output buffer.
module swf_host_tx
  import swf_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,

  // EGRESS SIDE
  input  logic        host_valid,
  input  word_t       host_word,
  output logic        host_ready,

  // AXI4-STREAM MASTER
  output logic [31:0] host_out_tdata,
  output logic [3:0]  host_out_tkeep,
  output logic        host_out_tlast,
  output logic        host_out_tuser,
  output logic        host_out_tvalid,
  input  logic        host_out_tready
);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic        user;
  } transfer_t;

  // UNPACKER
  // A last word of four bytes or fewer ends in its low half.
  logic       high_half;
  logic       push;
  logic       half_last;
  logic       word_done;
  logic [1:0] tail;
  logic       unused_first;
  transfer_t  push_transfer;

  // OUTPUT BUFFER
  // Two entries, each written only when it was empty at the start of the cycle, so that
  // host_out_tready steers the read pointer and the full flags alone.
  transfer_t [1:0] entry;
  logic [1:0]      full;
  logic            write_pointer;
  logic            write_blocked;   // the entry at the write pointer is full
  logic            read_pointer;
  logic            pop;
  logic [1:0]      full_next;

  assign unused_first = host_word.first;

  assign half_last  = host_word.last & (high_half | ~host_word.count[2]);
  assign word_done  = high_half | half_last;
  assign push       = host_valid & ~write_blocked;
  assign host_ready = push & word_done;
  assign tail       = host_word.count[1:0];

  assign push_transfer.data = high_half ? host_word.data[63:32] : host_word.data[31:0];
  assign push_transfer.keep = half_last ? {tail == 2'd3, tail[1], tail != 2'd0, 1'b1} : 4'b1111;
  assign push_transfer.last = half_last;
  assign push_transfer.user = half_last & host_word.error;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      high_half <= 1'b0;
    end else if (push) begin
      high_half <= ~word_done;
    end
  end

  // WRITE SIDE
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry         <= '0;
      write_pointer <= 1'b0;
    end else if (push) begin
      entry[write_pointer] <= push_transfer;
      write_pointer        <= ~write_pointer;
    end
  end

  // READ SIDE
  assign host_out_tvalid = full[read_pointer];
  assign pop             = host_out_tvalid & host_out_tready;

  // The full flag at the next write pointer is registered too, so that the word taken from the
  // egress waits on one flop, as in a skid register.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      full_next[e] = full[e];
      if (push && write_pointer == e[0]) begin
        full_next[e] = 1'b1;
      end else if (pop && read_pointer == e[0]) begin
        full_next[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full          <= 2'b00;
      write_blocked <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      full          <= full_next;
      write_blocked <= full_next[write_pointer ^ push];
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign host_out_tdata = entry[read_pointer].data;
  assign host_out_tkeep = entry[read_pointer].keep;
  assign host_out_tlast = entry[read_pointer].last;
  assign host_out_tuser = entry[read_pointer].user;

endmodule
