// Host transmit port: 64-to-32 unpacker and registered AXI4-Stream master.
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
  logic       skid_valid;
  logic       push;
  logic       half_last;
  logic       word_done;
  logic [1:0] tail;
  logic       unused_first;
  transfer_t  push_transfer;

  assign unused_first = host_word.first;

  assign half_last  = host_word.last & (high_half | ~host_word.count[2]);
  assign word_done  = high_half | half_last;
  assign push       = host_valid & ~skid_valid;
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

  // OUTPUT REGISTER AND SKID
  // Ready toward the unpacker comes from the skid register alone, so host_out_tready only
  // steers the output register.
  transfer_t out_transfer;
  transfer_t skid_transfer;
  logic      out_load;

  assign out_load = ~host_out_tvalid | host_out_tready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_out_tvalid <= 1'b0;
      skid_valid      <= 1'b0;
      out_transfer    <= '0;
    end else if (out_load) begin
      host_out_tvalid <= skid_valid | push;
      skid_valid      <= 1'b0;
      out_transfer    <= skid_valid ? skid_transfer : push_transfer;
    end else if (push) begin
      skid_valid      <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!out_load && push) begin
      skid_transfer <= push_transfer;
    end
  end

  assign host_out_tdata = out_transfer.data;
  assign host_out_tkeep = out_transfer.keep;
  assign host_out_tlast = out_transfer.last;
  assign host_out_tuser = out_transfer.user;

endmodule
