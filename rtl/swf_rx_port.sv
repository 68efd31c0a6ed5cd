// Line receive port: input register, packer and crossing buffer into the core.
module swf_rx_port
  import swf_pkg::*;
#(
  parameter int PORT = 0
) (
  // LINE SIDE
  input  logic       rx_clock,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_start,
  input  logic       rx_end,
  input  logic       rx_error,

  // CORE SIDE
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       port_reset,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic       in_valid,
  output word_t      in_word,
  input  logic       in_read,
  output logic       port_down,
  output logic       overflow
);

  // PORT RESET
  logic rx_rst_n;

  swf_reset_sync u_reset_sync (
    .clock       (rx_clock),
    .reset_n     (~port_reset),
    .scan_mode   (scan_mode),
    .reset_out_n (rx_rst_n)
  );

  // INPUT REGISTER
  logic [7:0] data_q;
  logic       valid_q;
  logic       start_q;
  logic       end_q;
  logic       error_q;

  always_ff @(posedge rx_clock) begin
    data_q  <= rx_data;
    valid_q <= rx_valid;
    start_q <= rx_start;
    end_q   <= rx_end;
    error_q <= rx_error;
  end

  // BYTE CLASSES
  logic       in_frame;
  logic       dropping;
  logic       start_byte;
  logic       frame_byte;
  logic       keep_byte;
  logic       frame_done;
  logic       overflow_now;
  logic [2:0] byte_index;
  logic [2:0] index;
  logic       word_done;

  assign start_byte = valid_q & start_q;
  assign frame_byte = valid_q & ~start_q & in_frame;
  assign keep_byte  = start_byte | (frame_byte & ~dropping & ~overflow_now);
  assign frame_done = start_byte | (frame_byte & end_q);
  assign index      = start_byte ? 3'd0 : byte_index;
  assign word_done  = keep_byte & (end_q | (index == 3'd7));

  // PACKER
  // A finished word is written at the next edge straight from the slots. Only slot 0 can
  // load at that edge, and the buffer takes its old value.
  logic [7:0][7:0] slots;
  logic            word_first;
  logic            word_ready;
  logic            ready_first;
  logic            ready_last;
  logic            ready_error;
  logic [2:0]      ready_count;

  // The slot gates leave out the overflow term of keep_byte, which comes through the
  // buffer's full flag, so that their enables come from flops alone. Each slot still
  // checks keep_byte itself.
  logic slot_open;

  assign slot_open = start_byte | (frame_byte & ~dropping);

  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic slot_clock;

    swf_clock_gate u_slot_gate (
      .clock       (rx_clock),
      .enable      (slot_open && index == 3'(k)),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (keep_byte && index == 3'(k)) begin
        slots[k] <= data_q;
      end
    end
  end

  always_ff @(posedge rx_clock) begin
    ready_first <= start_byte | word_first;
    ready_last  <= end_q;
    ready_error <= end_q & error_q;
    ready_count <= index;
  end

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame   <= 1'b0;
      dropping   <= 1'b0;
      byte_index <= 3'd0;
      word_first <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      if (frame_done) begin
        in_frame <= ~end_q;
      end

      if (frame_done) begin
        dropping <= 1'b0;
      end else if (overflow_now && !ready_last) begin
        dropping <= 1'b1;
      end

      if (keep_byte) begin
        byte_index <= word_done ? 3'd0 : index + 3'd1;
        word_first <= (start_byte | word_first) & ~word_done;
      end

      word_ready <= word_done;
    end
  end

  // OVERFLOW
  // A word that finds the buffer full, or an error word still waiting, is dropped with the
  // rest of its frame, and one error word ends the frame once there is room. A frame that
  // loses its first word to a waiting error word leaves only the overflow pulse. A start
  // byte inside a frame ends the old frame with an error word too.
  logic write_full;
  logic error_pending;
  logic error_first;
  logic restart_cut;
  logic overflow_toggle;

  assign overflow_now = word_ready & (write_full | error_pending);
  assign restart_cut  = start_byte & in_frame & ~dropping & ~overflow_now;

  always_ff @(posedge rx_clock or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      error_pending   <= 1'b0;
      error_first     <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (error_pending) begin
        error_pending <= write_full;
      end else if (overflow_now || restart_cut) begin
        error_pending <= 1'b1;
        error_first   <= overflow_now ? ready_first : word_first;
      end

      if (overflow_now) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // BUFFER WRITE
  word_t write_word;

  assign write_word.first = error_pending ? error_first : ready_first;
  assign write_word.last  = error_pending | ready_last;
  assign write_word.error = error_pending | ready_error;
  assign write_word.count = error_pending ? 3'd0 : ready_count;
  assign write_word.data  = slots;

  // CROSSING BUFFER
  logic [3:0] unused_write_level;
  logic [3:0] unused_read_level;

  swf_cross_fifo #(
    .WIDTH      ($bits(word_t)),
    .CORE_READS (1'b1)
  ) u_buffer (
    .write_clock  (rx_clock),
    .write_rst_n  (rx_rst_n),
    .write_enable (word_ready | error_pending),
    .write_data   (write_word),
    .write_full   (write_full),
    .write_level  (unused_write_level),
    .read_clock   (clk_core),
    .read_rst_n   (core_rst_n),
    .read_enable  (in_read),
    .read_valid   (in_valid),
    .read_data    (in_word),
    .read_level   (unused_read_level),
    .core_request (port_reset),
    .core_down    (port_down),
    .test_enable  (scan_mode)
  );

  // OVERFLOW PULSE
  // The port reset clears the toggle. The edge that this makes arrives while the core side
  // is down, where edges are not counted.
  logic overflow_synced;
  logic overflow_seen;

  swf_sync u_overflow_sync (
    .clock    (clk_core),
    .reset_n  (core_rst_n),
    .data_in  (overflow_toggle),
    .data_out (overflow_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
    end
  end

  assign overflow = (overflow_synced ^ overflow_seen) & ~port_down;

endmodule
