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

  localparam logic [31:0] BLOCK_ID = 32'h5357_4601;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    ACCEPT_WRITE = 3'd1,
    ACCEPT_READ  = 3'd2,
    CORE         = 3'd3,
    RESPOND      = 3'd4
  } phase_t;

  // CORE RESET SEEN HERE
  logic core_ready;

  swf_sync #(
    .WIDTH       (1),
    .HAS_RESET   (1'b1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clock    (cfg_clock),
    .reset_n  (cfg_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  // SELECT
  // ID and PORT_STATUS are answered here. Every other address belongs to the
  // core and waits while the core is in reset or its last answer is still up.
  logic   core_free;
  logic   write_local;
  logic   read_local;
  logic   write_allowed;
  logic   read_allowed;
  phase_t phase;

  assign core_free = core_ready && !response_valid;
  assign write_local = cfg_awaddr[11:3] == 9'd0;
  assign read_local = cfg_araddr[11:3] == 9'd0;
  assign write_allowed = cfg_awvalid && (write_local || core_free);
  assign read_allowed = cfg_arvalid && (read_local || core_free) && !write_allowed;

  // HANDSHAKE
  logic       write_ready;
  logic       read_ready;
  logic [1:0] answer_code;
  logic       core_answer;
  logic       core_lost;

  assign core_answer = phase == CORE && response_valid;
  assign core_lost = phase == CORE && !response_valid && !core_ready;

  always_ff @(posedge cfg_clock or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      phase <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      answer_code <= OKAY;
    end else begin
      case (phase)
        IDLE: begin
          if (write_allowed && cfg_wvalid) begin
            write_ready <= 1'b1;
            phase <= ACCEPT_WRITE;
          end else if (read_allowed) begin
            read_ready <= 1'b1;
            phase <= ACCEPT_READ;
          end
        end

        ACCEPT_WRITE: begin
          write_ready <= 1'b0;
          if (write_local) begin
            cfg_bvalid <= 1'b1;
            answer_code <= OKAY;
            phase <= RESPOND;
          end else begin
            phase <= CORE;
          end
        end

        ACCEPT_READ: begin
          read_ready <= 1'b0;
          if (read_local) begin
            cfg_rvalid <= 1'b1;
            answer_code <= OKAY;
            cfg_rdata <= cfg_araddr[2] ? {31'd0, !core_ready} : BLOCK_ID;
            phase <= RESPOND;
          end else begin
            phase <= CORE;
          end
        end

        CORE: begin
          if (core_answer || core_lost) begin
            cfg_bvalid <= request_write;
            cfg_rvalid <= !request_write;
            answer_code <= core_answer ? response_code : SLVERR;
            phase <= RESPOND;
          end
          if (core_answer && !request_write) begin
            cfg_rdata <= response_rdata;
          end
        end

        RESPOND: begin
          if ((cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready)) begin
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign cfg_awready = write_ready;
  assign cfg_wready = write_ready;
  assign cfg_arready = read_ready;
  assign cfg_bresp = answer_code;
  assign cfg_rresp = answer_code;

  // REQUEST LINES
  // The core samples these lines on its own edges, so they never clear
  // asynchronously. The reset is taken through two flops, since cfg_rst_n falls
  // at any time and the first flop can go metastable, and clears them on the
  // third edge after cfg_rst_n asserts.
  logic reset_request;
  logic reset_seen;
  logic request_start;
  logic request_end;

  always_ff @(posedge cfg_clock) begin
    reset_request <= !cfg_rst_n;
    reset_seen <= reset_request;
  end

  assign request_start = (phase == ACCEPT_WRITE && !write_local) || (phase == ACCEPT_READ && !read_local);
  assign request_end = core_answer || core_lost;

  always_ff @(posedge cfg_clock) begin
    if (reset_seen) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
    end else if (request_start) begin
      request_valid <= 1'b1;
      request_write <= phase == ACCEPT_WRITE;
      request_address <= phase == ACCEPT_WRITE ? cfg_awaddr : cfg_araddr;
      if (phase == ACCEPT_WRITE) begin
        request_wdata <= cfg_wdata;
        request_wstrb <= cfg_wstrb;
      end
    end else if (request_end) begin
      request_valid <= 1'b0;
    end
  end

endmodule
