// Line transmit port: crossing buffer from the core, unpacker and output register.
module swf_tx_port
  import swf_pkg::*;
#(
  parameter int PORT = 0
) (
  // CORE SIDE
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       port_reset,
  input  logic       tx_drop_n,     // rst_core_n or a lost tx_clk, asynchronous
  input  logic       scan_mode,
  input  logic       tx_write,
  input  word_t      tx_word,
  output logic [3:0] tx_level,

  // LINE SIDE
  input  logic       tx_clock,
  input  logic       tx_clock_free,
  output logic [7:0] tx_data,
  output logic       tx_valid,
  output logic       tx_start,
  output logic       tx_end,
  output logic       tx_error,
  output logic       tx_idle,
  output logic       port_down,
  output logic       stomped
);

  localparam logic [4:0] GAP_CYCLES = 5'd20;  // 12 of gap and 8 of preamble

  // PORT RESET
  // A register request is passed on through three more stages on the free clock, so that it acts just after an edge
  // and an open frame is stomped. The first stage samples a request that rises at any time and feeds only the second.
  // The second, resolved, hides the buffer from the unpacker one edge before the third resets the domain: the buffer's
  // read side and the byte index by their clear pins, the output stage at the next edge. An assertion then never
  // clears the buffer in the setup window of an edge at which the output stage still samples it.
  //
  // A drop (rst_core_n or a lost tx_clk) needs no edge. It clears the stages, and with them the whole domain, and the
  // output stage at once, and it gates the pins itself, so that its path to the pins is timed. The frame in flight
  // ends without txN_end. The drop is released two free edges after its request, and the stages then pass the
  // request on as above.
  logic       tx_rst_n;
  logic       drop_rst_n;
  logic [2:0] request_stages;
  logic       domain_rst_n;

  swf_reset_sync u_reset_sync (
    .clock       (tx_clock_free),
    .reset_n     (~port_reset),
    .scan_mode   (scan_mode),
    .reset_out_n (tx_rst_n)
  );

  swf_reset_sync u_drop_sync (
    .clock       (tx_clock_free),
    .reset_n     (tx_drop_n),
    .scan_mode   (scan_mode),
    .reset_out_n (drop_rst_n)
  );

  always_ff @(posedge tx_clock_free or negedge drop_rst_n) begin
    if (!drop_rst_n) begin
      request_stages <= 3'b000;
    end else begin
      request_stages <= {request_stages[1:0], tx_rst_n};
    end
  end

  assign domain_rst_n = request_stages[2] | scan_mode;

  // CROSSING BUFFER
  logic       head_valid;
  word_t      head;
  logic       pop;
  logic       unused_full;
  logic [3:0] unused_read_level;

  swf_cross_fifo #(
    .WIDTH      ($bits(word_t)),
    .CORE_READS (1'b0)
  ) u_buffer (
    .write_clock  (clk_core),
    .write_rst_n  (core_rst_n),
    .write_enable (tx_write),
    .write_data   (tx_word),
    .write_full   (unused_full),
    .write_level  (tx_level),
    .read_clock   (tx_clock),
    .read_rst_n   (domain_rst_n),
    .read_enable  (pop),
    .read_valid   (head_valid),
    .read_data    (head),
    .read_level   (unused_read_level),
    .core_request (port_reset),
    .core_down    (port_down),
    .test_enable  (scan_mode)
  );

  // UNPACKER
  logic       frame_open;
  logic [4:0] gap_count;
  logic [2:0] byte_index;
  logic [7:0] head_byte;
  logic       head_usable;
  logic       byte_available;
  logic       start_now;
  logic       send_now;
  logic       stomp_now;
  logic       stray_word;
  logic       last_byte;
  logic       word_end;

  // The rest of a stomped frame arrives without a first flag and is dropped outside a
  // frame. A first word at a word boundary of an open frame means the rest of that frame is
  // gone, and the open frame is stomped.
  assign head_usable    = head_valid & request_stages[1];
  assign byte_available = head_usable & ~(head.first & (byte_index == 3'd0));
  assign start_now      = ~frame_open & head_usable & head.first & (gap_count == GAP_CYCLES);
  assign send_now       = start_now | (frame_open & byte_available);
  assign stomp_now      = frame_open & ~byte_available;
  assign stray_word     = ~frame_open & head_usable & ~head.first;
  assign head_byte      = head.data[8*byte_index +: 8];
  assign last_byte      = head.last & (byte_index == head.count);
  assign word_end       = last_byte | (byte_index == 3'd7);
  assign pop            = stray_word | (send_now & word_end);

  always_ff @(posedge tx_clock or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      byte_index <= 3'd0;
    end else if (send_now) begin
      byte_index <= word_end ? 3'd0 : byte_index + 3'd1;
    end
  end

  // OUTPUT STAGE
  // A register request resets this stage synchronously, so that an open frame is stomped at the edge after the
  // buffer is hidden and ends with both end and error. The gap count restarts in reset, so the 20 cycles also follow
  // a stomp or a drop.
  logic [7:0] data_q;
  logic       valid_q;
  logic       start_q;
  logic       end_q;
  logic       error_q;

  always_ff @(posedge tx_clock or negedge drop_rst_n) begin
    if (!drop_rst_n) begin
      valid_q    <= 1'b0;
      start_q    <= 1'b0;
      end_q      <= 1'b0;
      error_q    <= 1'b0;
      data_q     <= 8'd0;
      frame_open <= 1'b0;
      gap_count  <= 5'd0;
    end else if (!domain_rst_n) begin
      valid_q    <= frame_open;
      start_q    <= 1'b0;
      end_q      <= frame_open;
      error_q    <= frame_open;
      data_q     <= 8'd0;
      frame_open <= 1'b0;
      gap_count  <= 5'd0;
    end else begin
      valid_q    <= send_now | stomp_now;
      start_q    <= start_now;
      end_q      <= stomp_now | (send_now & last_byte);
      error_q    <= stomp_now | (send_now & last_byte & head.error);
      data_q     <= send_now ? head_byte : 8'd0;
      frame_open <= send_now & ~last_byte;

      if (send_now || stomp_now) begin
        gap_count <= 5'd0;
      end else if (gap_count != GAP_CYCLES) begin
        gap_count <= gap_count + 5'd1;
      end
    end
  end

  // PIN GATE
  assign tx_data  = data_q & {8{tx_drop_n}};
  assign tx_valid = valid_q & tx_drop_n;
  assign tx_start = start_q & tx_drop_n;
  assign tx_end   = end_q & tx_drop_n;
  assign tx_error = error_q & tx_drop_n;

  assign tx_idle = ~head_valid & (byte_index == 3'd0) & ~frame_open & ~valid_q;

  // STOMP PULSE
  // One pulse for each frame that ends with an error at the pins: a run dry, or an error
  // word at its end. The rest of a frame that ran dry is dropped as stray words. As on the
  // receive side, the edge from a cleared toggle arrives while the core side is down and is
  // not counted.
  logic stomp_toggle;
  logic stomp_synced;
  logic stomp_seen;

  always_ff @(posedge tx_clock or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      stomp_toggle <= 1'b0;
    end else if (stomp_now || (send_now && last_byte && head.error)) begin
      stomp_toggle <= ~stomp_toggle;
    end
  end

  swf_sync u_stomp_sync (
    .clock    (clk_core),
    .reset_n  (core_rst_n),
    .data_in  (stomp_toggle),
    .data_out (stomp_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stomp_seen <= 1'b0;
    end else begin
      stomp_seen <= stomp_synced;
    end
  end

  assign stomped = (stomp_synced ^ stomp_seen) & ~port_down;

endmodule
