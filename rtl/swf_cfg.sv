// AXI4-Lite slave of the control port, passing core registers to the register block.
module swf_cfg (
  input  logic        cfg_clock,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,

  // AXI4-LITE SLAVE
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  // REQUESTS TO THE CORE
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic [1:0]  response_code
);

  // ID holds the block's code above its revision: 0x01 up to release 1.6, 0x02
  // in 1.7, 0x03 in 1.8, 0x04 in 1.9, 0x05 from 1.10, and one more at each later
  // release that changes a port or register.
  localparam logic [23:0] BLOCK_NAME = 24'h53_5746;
  localparam logic [7:0]  REVISION = 8'h05;
  localparam logic [31:0] BLOCK_ID = {BLOCK_NAME, REVISION};
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    ACCEPT_WRITE = 3'd1,
    ACCEPT_READ  = 3'd2,
    CORE         = 3'd3,
    RESPOND      = 3'd4,
    TAKEN        = 3'd5,
    TAKEN_SEEN   = 3'd6
  } phase_t;

  // SLAVE RESET
  // The core samples the request lines on its own edges, so no register that
  // decides them clears at once: the reset passes two flops, since cfg_rst_n falls
  // at any time and the first can go metastable, and clears the slave at the third
  // edge. Only the two response outputs clear at once (RESPONSE OUTPUTS).
  logic reset_request;
  logic reset_seen;

  always_ff @(posedge cfg_clock) begin
    reset_request <= !cfg_rst_n;
    reset_seen <= reset_request;
  end

  // CORE RESET SEEN HERE
  logic core_ready;

  swf_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_core_reset_sync (
    .clock    (cfg_clock),
    .reset_n  (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // CORE ANSWER
  // The core clears its answer at once in a core reset, so the answer is taken
  // through a synchronizer, and its data when the synchronizer shows it. The
  // answer counts only if the core is still up two edges after the data was
  // taken; a core reset that fell before that edge is seen by then.
  logic        answer_synced;
  logic [1:0]  answer_delay;
  logic        answer_seen;
  logic [31:0] captured_rdata;
  logic [1:0]  captured_code;

  swf_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_answer_sync (
    .clock    (cfg_clock),
    .reset_n  (1'b1),
    .data_in  (response_valid),
    .data_out (answer_synced)
  );

  always_ff @(posedge cfg_clock) begin
    if (reset_seen) begin
      answer_delay <= '0;
    end else begin
      answer_delay <= {answer_delay[0], answer_synced};
    end
  end

  assign answer_seen = answer_delay[1];

  // SELECT
  // ID and PORT_STATUS are answered here. Every other address belongs to the
  // core and waits while the core is in reset or its last answer is still up.
  logic   core_free;
  logic   write_local;
  logic   read_local;
  logic   write_allowed;
  logic   read_allowed;
  phase_t phase;

  assign core_free = core_ready && !answer_synced && answer_delay == 2'b00;
  assign write_local = cfg_awaddr[11:3] == 9'd0;
  assign read_local = cfg_araddr[11:3] == 9'd0;
  assign write_allowed = cfg_awvalid && (write_local || core_free);
  assign read_allowed = cfg_arvalid && (read_local || core_free) && !write_allowed;

  always_ff @(posedge cfg_clock) begin
    if (phase == CORE && !answer_synced) begin
      captured_rdata <= response_rdata;
      captured_code <= response_code;
    end
  end

  // READY FOR THE CORE
  // The core reset clears this at once, so no access behind the core is taken at
  // an edge at which the core is in reset. Whether the handshake was made is read
  // back through a synchronizer.
  logic ready_core;
  logic ready_core_write;
  logic took_synced;

  always_ff @(posedge cfg_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_core <= 1'b0;
    end else if (reset_seen) begin
      ready_core <= 1'b0;
    end else begin
      ready_core <= phase == IDLE && (write_allowed && cfg_wvalid ? !write_local : read_allowed && !read_local);
    end
  end

  swf_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_took_sync (
    .clock    (cfg_clock),
    .reset_n  (1'b1),
    .data_in  (ready_core),
    .data_out (took_synced)
  );

  // HANDSHAKE
  // write_answer and read_answer hold a response up for the handshake and clear
  // only at the third edge of a slave reset, like every register here.
  // An access is taken only if the master's valid signals are high at the edge at
  // which the slave's ready is high. A master in reset drops them at any time, so
  // a ready edge with the valid signals low is no handshake: a local access then
  // raises no answer and leaves RESPOND at the next edge, and an access behind the
  // core is dropped at TAKEN_SEEN by handshake_made. Each of the two is one flop.
  // The request lines load at the edge before, where the valid signals were seen
  // and the AXI protocol holds the lines until the handshake, so a valid signal
  // that falls at the ready edge itself gives the whole access or none of it.
  logic       write_ready_local;
  logic       read_ready_local;
  logic [1:0] answer_code;
  logic       write_answer;
  logic       read_answer;
  logic       write_answer_next;
  logic       read_answer_next;
  logic       response_taken;

  assign response_taken = (write_answer && cfg_bready) || (read_answer && cfg_rready);

  always_comb begin
    write_answer_next = write_answer;
    read_answer_next = read_answer;
    if (reset_seen) begin
      write_answer_next = 1'b0;
      read_answer_next = 1'b0;
    end else begin
      case (phase)
        ACCEPT_WRITE: begin
          if (write_local) begin
            write_answer_next = cfg_awvalid && cfg_wvalid;
          end
        end

        ACCEPT_READ: begin
          if (read_local) begin
            read_answer_next = cfg_arvalid;
          end
        end

        CORE: begin
          if (!core_ready || answer_seen) begin
            write_answer_next = request_write;
            read_answer_next = !request_write;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            write_answer_next = 1'b0;
            read_answer_next = 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clock) begin
    write_answer <= write_answer_next;
    read_answer <= read_answer_next;
  end

  logic handshake_made;

  always_ff @(posedge cfg_clock) begin
    if (reset_seen) begin
      phase <= IDLE;
      handshake_made <= 1'b0;
      write_ready_local <= 1'b0;
      read_ready_local <= 1'b0;
      ready_core_write <= 1'b0;
      cfg_rdata <= '0;
      answer_code <= OKAY;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
    end else begin
      case (phase)
        IDLE: begin
          ready_core_write <= write_allowed && cfg_wvalid;
          if (write_allowed && cfg_wvalid) begin
            write_ready_local <= write_local;
            request_write <= 1'b1;
            request_address <= cfg_awaddr;
            request_wdata <= cfg_wdata;
            request_wstrb <= cfg_wstrb;
            phase <= ACCEPT_WRITE;
          end else if (read_allowed) begin
            read_ready_local <= read_local;
            request_write <= 1'b0;
            request_address <= cfg_araddr;
            phase <= ACCEPT_READ;
          end
        end

        ACCEPT_WRITE: begin
          write_ready_local <= 1'b0;
          if (write_local) begin
            answer_code <= OKAY;
            phase <= RESPOND;
          end else begin
            handshake_made <= cfg_awvalid && cfg_wvalid;
            phase <= TAKEN;
          end
        end

        ACCEPT_READ: begin
          read_ready_local <= 1'b0;
          if (read_local) begin
            answer_code <= OKAY;
            cfg_rdata <= cfg_araddr[2] ? {31'd0, !core_ready} : BLOCK_ID;
            phase <= RESPOND;
          end else begin
            handshake_made <= cfg_arvalid;
            phase <= TAKEN;
          end
        end

        TAKEN: begin
          phase <= TAKEN_SEEN;
        end

        // A handshake that the core reset stopped, or that the master did not
        // make, leaves the access to the master.
        TAKEN_SEEN: begin
          if (took_synced && handshake_made) begin
            request_valid <= 1'b1;
            phase <= CORE;
          end else begin
            phase <= IDLE;
          end
        end

        CORE: begin
          if (!core_ready || answer_seen) begin
            answer_code <= core_ready ? captured_code : SLVERR;
            request_valid <= 1'b0;
            phase <= RESPOND;
          end
          if (core_ready && answer_seen && !request_write) begin
            cfg_rdata <= captured_rdata;
          end
        end

        RESPOND: begin
          if (response_taken || !(write_answer || read_answer)) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE OUTPUTS
  // The AXI protocol wants BVALID and RVALID low during a reset of the slave, so
  // the outputs are registers of their own that cfg_rst_n clears at once, loaded
  // with the same value as write_answer and read_answer at every other edge.
  // Nothing in the slave reads them back.
  always_ff @(posedge cfg_clock or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_bvalid <= write_answer_next;
      cfg_rvalid <= read_answer_next;
    end
  end

  assign cfg_awready = write_ready_local || (ready_core && ready_core_write);
  assign cfg_wready = write_ready_local || (ready_core && ready_core_write);
  assign cfg_arready = read_ready_local || (ready_core && !ready_core_write);
  assign cfg_bresp = answer_code;
  assign cfg_rresp = answer_code;

endmodule
