// Egress port with its bypass path, two class buffers and read-out.
module swf_egress
  import swf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             core_in_reset,   // only the host egress has clock gates
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  logic             egress_down,    // the host egress never goes down
  // verilator lint_on UNUSEDSIGNAL
  input  logic             in_valid,
  input  word_t            in_word,
  input  target_t          in_target,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       in_ingress,     // one frame per target at a time, so no tag is needed
  input  logic [1:0]       grant_start,
  // verilator lint_on UNUSEDSIGNAL
  output logic             egress_done,
  output logic [1:0]       buffer_release,
  output logic [1:0]       stored_ready,
  output logic [1:0]       stored_new,     // first cycle of a new stored length
  output logic [1:0]       host_accept,
  output logic [1:0][11:0] stored_bytes,   // frame length plus the wire allowance
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       gate_open,
  // verilator lint_on UNUSEDSIGNAL
  output logic             tx_write,
  output word_t            tx_word,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]       tx_level,
  // verilator lint_on UNUSEDSIGNAL
  output logic             host_valid,
  output word_t            host_word,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             host_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic             count_cut_through,
  output logic             count_stored,
  output logic             count_stomps,
  output logic             count_discards
);

  // INPUT STAGE
  logic    word_valid;
  word_t   word;
  target_t target;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word       <= '0;
      target     <= TARGET_BYPASS;
    end else begin
      word_valid <= in_valid;
      word       <= in_word;
      target     <= in_target;
    end
  end

  // A word with first, last and error together ends a frame that its ingress
  // dropped before sending anything. It only clears the arbiter's flags.
  logic       abort;
  logic [1:0] to_buffer;

  assign abort        = word.first && word.last && word.error;
  assign to_buffer[0] = word_valid && target == TARGET_BUFFER0;
  assign to_buffer[1] = word_valid && target == TARGET_BUFFER1;

  // CLASS BUFFERS
  logic [1:0]       macro_write;
  logic [1:0]       macro_read;
  logic [1:0][7:0]  macro_address;
  logic [1:0][63:0] macro_wdata;
  logic [1:0][63:0] macro_rdata;

  swf_sram_256x64 u_buffer0 (
    .clock      (clk_core),
    .enable     (macro_write[0] | macro_read[0]),
    .write      (macro_write[0]),
    .read       (macro_read[0]),
    .address    (macro_address[0]),
    .write_data (macro_wdata[0]),
    .read_data  (macro_rdata[0])
  );

  swf_sram_256x64 u_buffer1 (
    .clock      (clk_core),
    .enable     (macro_write[1] | macro_read[1]),
    .write      (macro_write[1]),
    .read       (macro_read[1]),
    .address    (macro_address[1]),
    .write_data (macro_wdata[1]),
    .read_data  (macro_rdata[1])
  );

  // READ DATA REGISTERS
  // The macro output is valid late in the cycle, so it goes straight into
  // registers beside the pins. A line egress loads them in every cycle, and the
  // host egress through a clock gate, with no hold path. That gate is also open in
  // reset, so that the reset value is taken at the clock edges even where core_rst_n
  // has no falling edge.
  logic [1:0]       read_load;
  logic [1:0][63:0] read_data;

  for (genvar c = 0; c < CLASSES; c++) begin : g_pins
    logic read_clock;

    if (PORT == HOST_PORT) begin : g_gated
      swf_clock_gate u_read_gate (
        .clock       (clk_core),
        .enable      (read_load[c] || core_in_reset),
        .test_enable (scan_en),
        .gated_clock (read_clock)
      );
    end else begin : g_free
      logic unused_load;

      assign unused_load = read_load[c];
      assign read_clock = clk_core;
    end

    always_ff @(posedge read_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_data[c] <= '0;
      end else begin
        read_data[c] <= macro_rdata[c];
      end
    end
  end

  if (PORT != HOST_PORT) begin : g_line

    logic to_bypass;

    assign to_bypass = word_valid && target == TARGET_BYPASS;

    // LINE BUFFER STATE
    typedef enum logic [2:0] {
      EMPTY,
      WRITE,
      SETTLE,
      READY,
      READ
    } buffer_state_t;

    buffer_state_t [1:0] buffer_state;
    logic [1:0][8:0]     write_index;    // bit 8 set once the buffer is full
    logic [1:0]          spoiled;        // too long, or the egress went down
    logic [1:0][10:0]    frame_end;      // last word index and byte count
    logic [1:0]          settled;

    logic [1:0] first_word;
    logic [1:0] data_word;
    logic [1:0] bad_end;
    logic [1:0] good_end;
    logic [1:0] held_down;
    logic [1:0] reset_discard;
    logic [1:0] read_abort;
    logic       write_discard;

    // READ-OUT STATE
    logic       read_class;
    logic [7:0] read_index;
    logic       stage1_valid;
    logic       stage1_first;
    logic       stage1_last;
    logic       stage2_valid;
    logic       stage2_first;
    logic       stage2_last;
    logic       done_wait;
    logic [4:0] level;
    logic       issue;
    logic       issue_last;

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        first_word[c] = to_buffer[c] && word.first && !abort;
        data_word[c]  = to_buffer[c] && !word.first;
        bad_end[c]    = data_word[c] && word.last && (spoiled[c] || write_index[c][8] || word.error || egress_down);
        good_end[c]   = data_word[c] && word.last && !bad_end[c];
        read_abort[c] = egress_down && buffer_state[c] == READ;
        held_down[c]  = egress_down && (buffer_state[c] == SETTLE || buffer_state[c] == READY) && !grant_start[c];
      end
    end

    // One discard is counted per cycle, so a reset discards ready frames one at a time.
    assign write_discard    = |bad_end;
    assign reset_discard[1] = held_down[1] && !write_discard;
    assign reset_discard[0] = held_down[0] && !write_discard && !held_down[1];

    // Reads stop while the transmit buffer and the words in flight would reach 7.
    assign level      = 5'(tx_level) + 5'(stage1_valid) + 5'(stage2_valid);
    assign issue      = buffer_state[read_class] == READ && !egress_down && level < 5'd7;
    assign issue_last = read_index == frame_end[read_class][10:3];

    // MACRO PORTS
    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        macro_write[c]   = first_word[c] || (data_word[c] && !write_index[c][8]);
        macro_read[c]    = issue && read_class == c[0];
        macro_wdata[c]   = word.data;
        macro_address[c] = read_index;
        if (macro_write[c]) begin
          macro_address[c] = word.first ? 8'd0 : write_index[c][7:0];
        end
        read_load[c] = 1'b1;
      end
    end

    // BUFFER SEQUENCE
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        buffer_state <= {EMPTY, EMPTY};
        write_index  <= '0;
        spoiled      <= '0;
        frame_end    <= '0;
        settled      <= '0;
      end else begin
        for (int c = 0; c < CLASSES; c++) begin
          if (data_word[c]) begin
            write_index[c] <= write_index[c] + 9'd1;
          end
          if (egress_down || (data_word[c] && write_index[c][8])) begin
            spoiled[c] <= 1'b1;
          end

          case (buffer_state[c])
            EMPTY: begin
              if (first_word[c]) begin
                write_index[c]  <= 9'd1;
                spoiled[c]      <= egress_down;
                buffer_state[c] <= WRITE;
              end
            end

            WRITE: begin
              if (bad_end[c]) begin
                buffer_state[c] <= EMPTY;
              end else if (good_end[c]) begin
                frame_end[c]    <= {write_index[c][7:0], word.count};
                settled[c]      <= 1'b0;
                buffer_state[c] <= SETTLE;
              end
            end

            // The gate scheduler starts the new length's threshold in the first cycle here.
            SETTLE: begin
              settled[c] <= 1'b1;
              if (reset_discard[c]) begin
                buffer_state[c] <= EMPTY;
              end else if (settled[c]) begin
                buffer_state[c] <= READY;
              end
            end

            READY: begin
              if (grant_start[c]) begin
                buffer_state[c] <= READ;
              end else if (reset_discard[c]) begin
                buffer_state[c] <= EMPTY;
              end
            end

            default: begin
              if (read_abort[c] || (issue && issue_last && read_class == c[0])) begin
                buffer_state[c] <= EMPTY;
              end
            end
          endcase
        end
      end
    end

    // READ-OUT
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_class   <= 1'b0;
        read_index   <= '0;
        stage1_valid <= 1'b0;
        stage1_first <= 1'b0;
        stage1_last  <= 1'b0;
        stage2_valid <= 1'b0;
        stage2_first <= 1'b0;
        stage2_last  <= 1'b0;
      end else begin
        if (|grant_start) begin
          read_class <= grant_start[1];
          read_index <= '0;
        end else if (issue) begin
          read_index <= read_index + 8'd1;
        end
        stage1_valid <= issue;
        stage1_first <= read_index == 8'd0;
        stage1_last  <= issue_last;
        stage2_valid <= stage1_valid;
        stage2_first <= stage1_first;
        stage2_last  <= stage1_last;
      end
    end

    // TRANSMIT BUFFER
    // A bypass frame that an egress reset has cut is dropped to its end, so the
    // transmit port never gets the tail of a frame without its head.
    logic bypass_open;
    logic bypass_cut;
    logic bypass_write;
    logic done_now;

    assign bypass_write = to_bypass && !abort && !egress_down && !bypass_cut;
    assign tx_write     = bypass_write || (stage2_valid && !egress_down);

    always_comb begin
      tx_word = word;
      if (stage2_valid) begin
        tx_word.first = stage2_first;
        tx_word.last  = stage2_last;
        tx_word.error = 1'b0;
        tx_word.count = frame_end[read_class][2:0];
        tx_word.data  = read_data[read_class];
      end
    end

    // Busy clears once the last word is in the transmit buffer and at most one
    // word is left there. While the egress is down it clears at the last word.
    assign done_now = (done_wait && tx_level <= 4'd1)
                   || (to_bypass && word.last && (abort || egress_down || bypass_cut))
                   || (stage2_valid && stage2_last && egress_down)
                   || |read_abort;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bypass_open <= 1'b0;
        bypass_cut  <= 1'b0;
      end else begin
        if (to_bypass && !abort) begin
          bypass_open <= !word.last;
        end
        if (to_bypass && word.last) begin
          bypass_cut <= 1'b0;
        end else if (egress_down && (bypass_open || (to_bypass && word.first))) begin
          bypass_cut <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        done_wait   <= 1'b0;
        egress_done <= 1'b0;
      end else begin
        egress_done <= done_now;
        if (tx_write && tx_word.last) begin
          done_wait <= 1'b1;
        end else if (done_now) begin
          done_wait <= 1'b0;
        end
      end
    end

    // ARBITER FLAGS
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        buffer_release <= '0;
      end else begin
        for (int c = 0; c < CLASSES; c++) begin
          buffer_release[c] <= bad_end[c]
                            || (to_buffer[c] && abort)
                            || reset_discard[c]
                            || read_abort[c]
                            || (issue && issue_last && read_class == c[0]);
        end
      end
    end

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        stored_ready[c] = buffer_state[c] == READY;
        stored_new[c]   = buffer_state[c] == SETTLE && !settled[c];
        stored_bytes[c] = 12'(frame_end[c]) + 12'(1 + WIRE_ALLOWANCE_BYTES);
      end
    end

    // COUNTERS
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_cut_through <= 1'b0;
        count_stored      <= 1'b0;
        count_discards    <= 1'b0;
      end else begin
        count_cut_through <= bypass_write && word.first;
        count_stored      <= |first_word;
        count_discards    <= write_discard || |reset_discard;
      end
    end

    // The transmit port counts the frames that it ends with an error, once each.
    assign count_stomps = 1'b0;

    assign host_accept = 2'b00;
    assign host_valid  = 1'b0;
    assign host_word   = '0;

  end else begin : g_host

    // RING STATE
    // Each class macro is a ring. A frame takes a header slot and then its
    // words. The header is written at the end of the frame with the address of
    // its last word and its byte count, unless the reader is already on it.
    logic [1:0][8:0]  write_pointer;
    logic [1:0][8:0]  read_pointer;
    logic [1:0][8:0]  header_pointer;
    logic [1:0]       writing;
    logic [1:0]       cut;             // ring was full, the rest of the frame is dropped
    logic [1:0]       header_pending;
    logic [1:0][10:0] header_value;
    logic [1:0][8:0]  used;

    logic [1:0]       first_word;
    logic [1:0]       data_word;
    logic [1:0]       data_written;
    logic [1:0]       end_word;
    logic [1:0]       end_bad;
    logic [1:0]       follow_end;
    logic [1:0][7:0]  end_address;

    // READER STATE
    logic       active;
    logic       read_ring;
    logic       following;         // reading the frame that is still being written
    logic       header_wait;
    logic       first_pending;
    logic       end_known;
    logic       close_pending;     // a cut frame whose written words are all read
    logic [7:0] last_address;
    logic [2:0] last_count;
    logic       last_error;
    logic       stage_a_valid;
    logic       stage_a_first;
    logic       stage_a_last;
    logic       stage_a_header;
    logic       stage_b_valid;
    logic       stage_b_first;
    logic       stage_b_last;
    logic       stage_b_header;

    logic [1:0] ring_ready;
    logic       start;
    logic       start_ring;
    logic       start_follow;
    logic       header_read;
    logic       data_read;
    logic       close_read;
    logic       read_last;
    logic       available;
    logic       pop;
    logic       move;

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        used[c]         = write_pointer[c] - read_pointer[c];
        first_word[c]   = to_buffer[c] && word.first && !abort;
        data_word[c]    = to_buffer[c] && !word.first;
        data_written[c] = data_word[c] && !cut[c] && !used[c][8];
        end_word[c]     = data_word[c] && word.last;
        end_bad[c]      = end_word[c] && (word.error || !data_written[c]);
        follow_end[c]   = end_word[c] && following && read_ring == c[0];
        end_address[c]  = write_pointer[c][7:0];
        if (!data_written[c]) begin
          end_address[c] = write_pointer[c][7:0] - 8'd1;
        end
      end
    end

    // READER CONTROL
    // A ring is started only while no word for it is being written, so a frame
    // is never dropped by the writer in the cycle the reader takes it up.
    assign pop  = stage_b_valid && (stage_b_header || host_ready);
    assign move = stage_a_valid && (!stage_b_valid || pop);

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        ring_ready[c] = read_pointer[c] != write_pointer[c]
                     && gate_open[c]
                     && !to_buffer[c]
                     && !header_pending[c];
      end
    end

    assign start        = !active && !stage_a_valid && !stage_b_valid && |ring_ready;
    assign start_ring   = ring_ready[1];
    assign start_follow = writing[start_ring] && header_pointer[start_ring] == read_pointer[start_ring];
    assign header_read  = start && !start_follow;
    assign available    = end_known || read_pointer[read_ring] != write_pointer[read_ring];
    assign read_last    = end_known && read_pointer[read_ring][7:0] == last_address;
    assign data_read    = active
                       && !header_wait
                       && !close_pending
                       && available
                       && (!stage_a_valid || move)
                       && !macro_write[read_ring];

    // A frame cut after the reader has taken every written word gets one more
    // word from no address to carry its error end.
    assign close_read = active && close_pending && (!stage_a_valid || move);

    // MACRO PORTS
    // Writes come from the crossbar without back-pressure, so they always win.
    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        macro_write[c]   = first_word[c] || data_written[c] || header_pending[c];
        macro_read[c]    = (header_read && start_ring == c[0]) || (data_read && read_ring == c[0]);
        macro_wdata[c]   = word.data;
        macro_address[c] = read_pointer[c][7:0];
        if (header_pending[c]) begin
          macro_wdata[c][10:0] = header_value[c];
          macro_address[c]     = header_pointer[c][7:0];
        end else if (first_word[c]) begin
          macro_address[c] = write_pointer[c][7:0] + 8'd1;
        end else if (data_written[c]) begin
          macro_address[c] = write_pointer[c][7:0];
        end
        read_load[c] = move && read_ring == c[0];
      end
    end

    // WRITER
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_pointer  <= '0;
        header_pointer <= '0;
        writing        <= '0;
        cut            <= '0;
        header_pending <= '0;
        header_value   <= '0;
      end else begin
        for (int c = 0; c < CLASSES; c++) begin
          header_pending[c] <= 1'b0;
          if (first_word[c]) begin
            header_pointer[c] <= write_pointer[c];
            write_pointer[c]  <= write_pointer[c] + 9'd2;
            writing[c]        <= 1'b1;
            cut[c]            <= 1'b0;
          end
          if (data_word[c]) begin
            if (data_written[c]) begin
              write_pointer[c] <= write_pointer[c] + 9'd1;
            end else begin
              cut[c] <= 1'b1;
            end
          end
          if (end_word[c]) begin
            writing[c] <= 1'b0;
            if (!follow_end[c]) begin
              if (end_bad[c]) begin
                write_pointer[c] <= header_pointer[c];
              end else begin
                header_pending[c] <= 1'b1;
                header_value[c]   <= {end_address[c], word.count};
              end
            end
          end
        end
      end
    end

    // READER
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_pointer   <= '0;
        active         <= 1'b0;
        read_ring      <= 1'b0;
        following      <= 1'b0;
        header_wait    <= 1'b0;
        first_pending  <= 1'b0;
        end_known      <= 1'b0;
        close_pending  <= 1'b0;
        last_address   <= '0;
        last_count     <= '0;
        last_error     <= 1'b0;
        stage_a_valid  <= 1'b0;
        stage_a_first  <= 1'b0;
        stage_a_last   <= 1'b0;
        stage_a_header <= 1'b0;
        stage_b_valid  <= 1'b0;
        stage_b_first  <= 1'b0;
        stage_b_last   <= 1'b0;
        stage_b_header <= 1'b0;
      end else begin
        if (start) begin
          active                   <= 1'b1;
          read_ring                <= start_ring;
          following                <= start_follow;
          header_wait              <= !start_follow;
          first_pending            <= 1'b1;
          end_known                <= 1'b0;
          last_error               <= 1'b0;
          read_pointer[start_ring] <= read_pointer[start_ring] + 9'd1;
        end

        if (data_read) begin
          read_pointer[read_ring] <= read_pointer[read_ring] + 9'd1;
          first_pending           <= 1'b0;
          if (read_last) begin
            active <= 1'b0;
          end
        end

        if (stage_b_valid && stage_b_header) begin
          last_address <= read_data[read_ring][10:3];
          last_count   <= read_data[read_ring][2:0];
          end_known    <= 1'b1;
          header_wait  <= 1'b0;
        end

        if (|follow_end) begin
          last_address <= end_address[read_ring];
          last_count   <= word.count;
          last_error   <= end_bad[read_ring];
          end_known    <= 1'b1;
          following    <= 1'b0;
          if (!data_written[read_ring] && read_pointer[read_ring] == write_pointer[read_ring]) begin
            close_pending <= 1'b1;
          end
        end

        if (close_read) begin
          active        <= 1'b0;
          close_pending <= 1'b0;
        end

        if (header_read || data_read || close_read) begin
          stage_a_valid  <= 1'b1;
          stage_a_first  <= data_read && first_pending;
          stage_a_last   <= close_read || (data_read && read_last);
          stage_a_header <= header_read;
        end else if (move) begin
          stage_a_valid <= 1'b0;
        end

        if (move) begin
          stage_b_valid  <= 1'b1;
          stage_b_first  <= stage_a_first;
          stage_b_last   <= stage_a_last;
          stage_b_header <= stage_a_header;
        end else if (pop) begin
          stage_b_valid <= 1'b0;
        end
      end
    end

    assign host_valid      = stage_b_valid && !stage_b_header;
    assign host_word.first = stage_b_first;
    assign host_word.last  = stage_b_last;
    assign host_word.error = stage_b_last && last_error;
    assign host_word.count = last_count;
    assign host_word.data  = read_data[read_ring];

    // ARBITER FLAGS
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        buffer_release <= '0;
        host_accept    <= '0;
      end else begin
        for (int c = 0; c < CLASSES; c++) begin
          buffer_release[c] <= end_word[c] || (to_buffer[c] && abort);
          host_accept[c]    <= used[c] <= 9'(FRAME_WORDS - HOST_ACCEPT_WORDS);
        end
      end
    end

    // COUNTERS
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_stored   <= 1'b0;
        count_stomps   <= 1'b0;
        count_discards <= 1'b0;
      end else begin
        count_stored   <= |first_word;
        count_stomps   <= |(follow_end & end_bad);
        count_discards <= |(end_bad & ~follow_end);
      end
    end

    assign count_cut_through = 1'b0;
    assign egress_done       = 1'b0;
    assign stored_ready      = 2'b00;
    assign stored_new        = 2'b00;
    assign stored_bytes      = '0;
    assign tx_write          = 1'b0;
    assign tx_word           = '0;

  end

endmodule
