// Header parser and frame streamer of one ingress port.
module swf_parser
  import swf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         core_in_reset,
  input  logic         in_valid,
  input  word_t        in_word,
  output logic         in_read,
  input  logic         port_down,
  input  port_config_t port_config,
  input  logic [3:0]   saf_limit,
  output logic         lookup_valid,
  output logic [47:0]  lookup_mac,
  output logic [11:0]  lookup_vid,
  input  logic         lookup_accept,
  input  logic         lookup_done,
  input  logic [3:0]   lookup_mask,
  output logic         learn_valid,
  output logic [47:0]  learn_mac,
  output logic [11:0]  learn_vid,
  input  logic         learn_accept,
  output logic         request_valid,
  output logic [3:0]   request_mask,
  output logic         request_class,
  output logic         request_store_only,
  input  logic         response_valid,
  input  logic [3:0]   response_bypass,
  input  logic [3:0]   response_store,
  output logic         xbar_valid,
  output word_t        xbar_word,
  output logic [3:0]   xbar_dest,
  output logic [3:0]   xbar_bypass,
  output logic         xbar_class,
  input  logic [3:0]   xbar_taken,
  output logic         pace,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0][3:0] tx_fill,      // host port only, transmit buffer levels, registered
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   pace_step,       // host port only, 1/256 core cycle a byte
  // verilator lint_on UNUSEDSIGNAL
  output logic         saf_mode,
  output logic         count_frames_in,
  output logic         count_errors_in,
  output logic [1:0]   count_drops
);

  // Copies in a destination mask, which never holds the ingress port.
  function automatic logic [1:0] copies(input logic [3:0] mask);
    copies = '0;
    for (int d = 0; d < PORTS; d++) begin
      if (d != PORT) begin
        copies = copies + 2'(mask[d]);
      end
    end
  endfunction

  // FRAME STATE
  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LOOKUP,
    REQUEST,
    STREAM,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    SEND_HEAD,
    SEND_BUFFER,
    SEND_ABORT
  } phase_t;

  // The second header word stays at the head of the receive buffer until it is
  // streamed. When it leaves, its source address bytes replace the destination
  // address in the low half of the head word, for learning at the frame end.
  state_t      state;
  phase_t      phase;
  logic [63:0] head;
  logic        source_pending; // the second word has not left the receive buffer
  logic [11:0] vid;
  logic        frame_class;
  logic        cut;            // the port went down during this frame
  logic [3:0]  mask;
  logic [3:0]  bypass;
  logic [3:0]  unfinished;     // destinations that have not taken the last word
  logic [3:0]  remaining;      // destinations still to take the current word
  logic [3:0]  saf_run;

  // The host port never goes down, so its parser keeps no cut logic.
  logic down;
  logic cut_now;

  assign down    = PORT != HOST_PORT && port_down;
  assign cut_now = cut || down;

  // TAG
  logic        has_tag;
  logic [2:0]  tag_pcp;
  logic [11:0] tag_vid;
  logic [2:0]  pcp;

  assign has_tag = in_word.data[39:32] == 8'h81 && in_word.data[47:40] == 8'h00;
  assign tag_pcp = in_word.data[55:53];
  assign tag_vid = {in_word.data[51:48], in_word.data[63:56]};
  assign pcp     = has_tag ? tag_pcp : port_config.default_pcp;

  // LOOKUP AND LEARNING
  assign lookup_mac = {head[7:0], head[15:8], head[23:16], head[31:24], head[39:32], head[47:40]};
  assign lookup_vid = vid;
  assign learn_mac  = {head[55:48], head[63:56], head[7:0], head[15:8], head[23:16], head[31:24]};
  assign learn_vid  = vid;

  // ARBITER REQUEST
  // The request leaves in the cycle the lookup answers, to save a cycle of latency.
  logic [3:0] grants;

  assign grants             = response_bypass | response_store;
  assign request_valid      = state == REQUEST || (state == LOOKUP && lookup_done && |lookup_mask && !cut_now);
  assign request_mask       = state == REQUEST ? mask : lookup_mask;
  assign request_class      = frame_class;
  assign request_store_only = saf_mode;

  // HOST PACING
  // A host frame that cuts through to a line port would reach the transmit buffer
  // as a burst of head and buffered words on top of the previous frame's tail.
  // Its words therefore leave one per eight pace steps, after three at the start,
  // much like the words of a line ingress.
  logic        paced;
  logic        pace_hold;
  logic        pace_over;
  logic        room_hold;
  logic [10:0] pace_balance;     // 1/32 cycle
  logic [10:0] pace_drained;
  logic [10:0] pace_cost;
  logic [10:0] pace_limit;
  logic [10:0] pace_next;
  logic [10:0] pace_kept;

  assign paced        = PORT == HOST_PORT && state == STREAM && |bypass[2:0];
  assign pace_hold    = paced && (pace_over || room_hold);
  assign pace_cost    = {2'd0, pace_step};
  assign pace_limit   = {1'd0, pace_step, 1'd0};
  assign pace_drained = pace_balance > 11'd32 ? pace_balance - 11'd32 : 11'd0;
  assign pace_next    = pace_drained + (word_done ? pace_cost : 11'd0);
  assign pace_kept    = pace_next > pace_limit + pace_cost ? pace_limit + pace_cost : pace_next;

  // STREAM WORD
  // The head word is local, so a frame cut by a port reset still sends it and
  // then ends with an error word.
  logic       send_head;
  logic       send_buffer;
  logic       send_error;
  logic       error_first;
  logic [3:0] dest;
  logic       word_done;

  always_comb begin
    send_head   = 1'b0;
    send_buffer = 1'b0;
    send_error  = 1'b0;
    error_first = 1'b0;
    xbar_valid  = 1'b0;
    dest        = remaining;
    if (state == REQUEST && response_valid && |grants) begin
      xbar_valid  = 1'b1;
      dest        = grants;
      send_head   = !cut_now;
      send_error  = cut_now;
      error_first = 1'b1;
    end else if (state == STREAM && !pace_hold) begin
      case (phase)
        SEND_HEAD: begin
          xbar_valid = 1'b1;
          send_head  = 1'b1;
        end
        SEND_BUFFER: begin
          if (cut) begin
            xbar_valid = 1'b1;
            send_error = 1'b1;
          end else if (!down) begin
            xbar_valid  = in_valid;
            send_buffer = 1'b1;
          end
        end
        default: begin
          xbar_valid  = 1'b1;
          send_error  = 1'b1;
          error_first = 1'b1;
        end
      endcase
    end
  end

  always_comb begin
    xbar_word.data  = in_word.data;
    xbar_word.first = send_head || (send_error && error_first);
    xbar_word.last  = send_error;
    xbar_word.error = send_error;
    xbar_word.count = 3'd7;
    if (send_head) begin
      xbar_word.data = head;
    end
    if (send_buffer) begin
      xbar_word.last  = in_word.last;
      xbar_word.error = in_word.error;
      xbar_word.count = in_word.count;
    end
  end

  assign xbar_dest   = dest;
  assign xbar_bypass = state == REQUEST ? response_bypass : bypass;
  assign xbar_class  = frame_class;
  assign word_done   = xbar_valid && (dest & ~xbar_taken) == 4'b0000;

  assign pace = paced;

  // RECEIVE BUFFER
  logic frame_end;
  logic runt;

  always_comb begin
    in_read = 1'b0;
    case (state)
      IDLE:    in_read = in_valid && !learn_valid && !down;
      HEADER:  in_read = in_valid && !down && runt;
      STREAM:  in_read = send_buffer && word_done;
      DRAIN:   in_read = in_valid && !down;
      default: in_read = 1'b0;
    endcase
  end

  assign frame_end = in_read && in_word.last && (state != IDLE || in_word.first);
  assign runt      = in_word.last && (state == IDLE || (state == HEADER && in_word.count != 3'd7));

  // FRAME SEQUENCE
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state           <= IDLE;
      phase           <= SEND_HEAD;
      source_pending  <= 1'b0;
      cut             <= 1'b0;
      mask            <= '0;
      bypass          <= '0;
      unfinished      <= '0;
      remaining       <= '0;
      lookup_valid    <= 1'b0;
      learn_valid     <= 1'b0;
      count_frames_in <= 1'b0;
      count_errors_in <= 1'b0;
      count_drops     <= '0;
    end else begin
      count_frames_in <= 1'b0;
      count_errors_in <= 1'b0;
      count_drops     <= '0;

      if (lookup_accept) begin
        lookup_valid <= 1'b0;
      end
      if (learn_accept) begin
        learn_valid <= 1'b0;
      end
      if (down) begin
        cut <= 1'b1;
      end

      if (xbar_valid) begin
        remaining <= dest & ~xbar_taken;
        if (xbar_word.last) begin
          unfinished <= unfinished & ~xbar_taken;
        end
      end

      if (in_read && state != IDLE && source_pending) begin
        source_pending <= 1'b0;
      end

      if (frame_end) begin
        count_errors_in <= in_word.error;
        if (!runt && !in_word.error && !head[48]) begin
          learn_valid <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (in_read && in_word.first) begin
            source_pending  <= 1'b1;
            cut             <= 1'b0;
            count_frames_in <= 1'b1;
            if (in_word.last) begin
              count_drops <= 2'd1;
            end else begin
              state <= HEADER;
            end
          end
        end

        HEADER: begin
          if (down) begin
            count_drops <= 2'd1;
            state       <= IDLE;
          end else if (in_valid) begin
            if (runt) begin
              count_drops <= 2'd1;
              state       <= IDLE;
            end else begin
              lookup_valid <= 1'b1;
              state        <= LOOKUP;
            end
          end
        end

        LOOKUP: begin
          if (lookup_done) begin
            mask <= lookup_mask;
            if (lookup_mask == 4'b0000) begin
              count_drops <= 2'd1;
              state       <= cut_now ? IDLE : DRAIN;
            end else if (cut_now) begin
              count_drops <= copies(lookup_mask);
              state       <= IDLE;
            end else begin
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (response_valid) begin
            bypass      <= response_bypass;
            unfinished  <= grants;
            count_drops <= cut_now ? copies(mask) : copies(mask & ~grants);
            if (grants == 4'b0000) begin
              state <= cut_now ? IDLE : DRAIN;
            end else if (cut_now) begin
              phase <= SEND_ABORT;
              state <= word_done ? IDLE : STREAM;
            end else if (word_done) begin
              remaining <= grants;
              phase     <= SEND_BUFFER;
              state     <= STREAM;
            end else begin
              phase <= SEND_HEAD;
              state <= STREAM;
            end
          end
        end

        STREAM: begin
          case (phase)
            SEND_HEAD: begin
              if (word_done) begin
                remaining <= unfinished;
                phase     <= SEND_BUFFER;
              end
            end

            SEND_BUFFER: begin
              if (cut) begin
                if (word_done) begin
                  state <= IDLE;
                end
              end else if (down) begin
                remaining <= unfinished;
              end else if (word_done) begin
                remaining <= unfinished;
                if (in_word.last) begin
                  state <= IDLE;
                end
              end
            end

            default: begin
              if (word_done) begin
                state <= IDLE;
              end
            end
          endcase
        end

        DRAIN: begin
          if (down || frame_end) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HEAD WORD
  // The head loads only while a word waits in IDLE or while the source address is
  // still to come, and it holds through the rest of the frame. This gate and the tag
  // gate below are also open in reset, so that the reset values are taken at the clock
  // edges even where core_rst_n has no falling edge.
  logic head_clock;

  swf_clock_gate u_head_gate (
    .clock       (clk_core),
    .enable      ((in_valid && (state == IDLE || source_pending)) || core_in_reset),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
    end else if (state == IDLE) begin
      if (in_read && in_word.first) begin
        head <= in_word.data;
      end
    end else if (in_read && source_pending) begin
      head[31:0] <= in_word.data[31:0];
    end
  end

  // FRAME TAG
  // The VID and class are taken from the second header word, in HEADER alone.
  logic tag_clock;

  swf_clock_gate u_tag_gate (
    .clock       (clk_core),
    .enable      (state == HEADER || core_in_reset),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vid         <= '0;
      frame_class <= 1'b0;
    end else if (state == HEADER && !down && in_valid) begin
      vid         <= has_tag && tag_vid != 12'd0 ? tag_vid : port_config.default_vid;
      frame_class <= port_config.class_map[pcp];
    end
  end

  // HOST PACE BALANCE
  // A word of eight bytes adds one pace step in 1/32 cycle, and each cycle takes 32 off. A word may go while the
  // balance is two words or less, which lets three go at the start. The flag is worked out a
  // cycle ahead so that the crossbar's answer only selects it. The balance never exceeds
  // three steps, so after a write of a smaller BYTE_TIME the next word waits at most three
  // of the new steps.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pace_balance <= '0;
      pace_over    <= 1'b0;
    end else if (PORT == HOST_PORT) begin
      if (state == REQUEST) begin
        pace_balance <= word_done ? pace_cost : 11'd0;
        pace_over    <= 1'b0;
      end else if (paced) begin
        pace_balance <= pace_kept;
        pace_over    <= pace_kept > pace_limit;
      end
    end
  end

  // TRANSMIT ROOM
  // A word sent now shows in a level here five cycles later, so a transmit buffer
  // holds its level and the words of the last four cycles, and the next word is
  // held while it would not fit. Every copy of a frame to several line ports
  // thus goes on until the buffer of the port that starts last is full.
  localparam int TX_DEPTH = 8;

  logic [2:0] sent_recent;
  logic [2:0] room_full;

  for (genvar n = 0; n < 3; n++) begin : g_room
    assign room_full[n] = 4'(tx_fill[n]) + 4'(sent_recent[0]) + 4'(sent_recent[1]) + 4'(sent_recent[2]) + 4'(xbar_valid)
                          >= 4'(TX_DEPTH);
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room_hold   <= 1'b0;
      sent_recent <= '0;
    end else if (PORT == HOST_PORT) begin
      room_hold   <= |(bypass[2:0] & room_full);
      sent_recent <= {sent_recent[1:0], xbar_valid};
    end
  end

  // STORE-AND-FORWARD MODE
  // In normal mode a run of errored frames is counted, in the mode a run of good
  // ones. Runts are left out of both runs.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saf_mode <= 1'b0;
      saf_run  <= '0;
    end else if (saf_limit == 4'd0) begin
      saf_mode <= 1'b0;
      saf_run  <= '0;
    end else if (frame_end && !runt) begin
      if (in_word.error != saf_mode) begin
        if ({1'b0, saf_run} + 5'd1 >= {1'b0, saf_limit}) begin
          saf_mode <= !saf_mode;
          saf_run  <= '0;
        end else begin
          saf_run <= saf_run + 4'd1;
        end
      end else begin
        saf_run <= '0;
      end
    end
  end

endmodule
