// Eight-word buffer between two asynchronous clocks with Gray-coded pointers.
module swf_cross_fifo #(
  parameter int WIDTH      = 70,
  parameter bit CORE_READS = 1'b1   // 1: read side on clk_core (receive), 0: write side (transmit)
) (
  // WRITE SIDE
  input  logic             write_clock,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [3:0]       write_level,

  // READ SIDE
  input  logic             read_clock,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       read_level,

  // CORE SIDE RESET
  input  logic             core_request,   // port reset request, clk_core
  output logic             core_down,
  input  logic             test_enable
);

  localparam int DEPTH = 8;

  // POINTERS
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_pointer_synced;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] write_pointer_synced;

  // CORE SIDE HOLD
  // The core side stays down two cycles past the request and until its copy of the far
  // pointer reads zero. The two extra cycles make sure the zero was sampled after the far
  // side had been reset, and not left over from before the request.
  logic       core_clock;
  logic       core_rst_n;
  logic [3:0] far_gray;
  logic [1:0] request_delay;
  logic       write_hold;
  logic       read_hold;

  if (CORE_READS) begin : g_core_read
    assign core_clock = read_clock;
    assign core_rst_n = read_rst_n;
    assign write_hold = 1'b0;
    assign read_hold  = core_down;
  end else begin : g_core_write
    assign core_clock = write_clock;
    assign core_rst_n = write_rst_n;
    assign write_hold = core_down;
    assign read_hold  = 1'b0;
  end

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_delay <= 2'b11;
      core_down     <= 1'b1;
    end else begin
      request_delay <= {request_delay[0], core_request};
      core_down     <= core_request | (|request_delay) | (core_down & (far_gray != 4'd0));
    end
  end

  // STORAGE
  // Each word has its own clock gate, so the storage flops need no hold path.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [DEPTH-1:0] word_clock;
  logic             write_accept;

  assign write_accept = write_enable & ~write_full & ~write_hold;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    swf_clock_gate u_word_gate (
      .clock       (write_clock),
      .enable      (write_accept & (write_pointer[2:0] == 3'(i))),
      .test_enable (test_enable),
      .gated_clock (word_clock[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge word_clock[i]) begin
      word <= write_data;
    end

    assign memory[i] = word;
  end

  // WRITE POINTER
  assign write_pointer_next = write_pointer + 4'(write_accept);

  if (CORE_READS) begin : g_write_pointer_reset
    always_ff @(posedge write_clock or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_pointer <= '0;
        write_gray    <= '0;
      end else if (write_hold) begin
        write_pointer <= '0;
        write_gray    <= '0;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end else begin : g_write_pointer_held
    // A core reset holds the pointer where it stands, and the hold clears it from the second edge after the release.
    // Cleared at once, the zero could reach the read side one edge ahead of the port reset request, which reaches it
    // by another path, and the unpacker would take a word that was already sent as a new one.
    // The clear also waits for core_down through a synchronizer without reset, so that a reset tree that reaches
    // core_down before write_live cannot clear the pointer at an edge in between. core_down rises when the reset tree
    // reaches it, at any time, or at the first edge after the pin falls through the port request. The order holds
    // while write_live is reset within two clk_core periods of the first and three of the second.
    logic write_live;    // low in a core reset and for one edge after it
    logic down_synced;

    always_ff @(posedge write_clock or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_live <= 1'b0;
      end else begin
        write_live <= 1'b1;
      end
    end

    swf_sync #(.HAS_RESET(1'b0)) u_down_sync (
      .clock    (write_clock),
      .reset_n  (write_rst_n),
      .data_in  (core_down),
      .data_out (down_synced)
    );

    always_ff @(posedge write_clock) begin
      if (write_hold) begin
        if (write_live && down_synced) begin
          write_pointer <= '0;
          write_gray    <= '0;
        end
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  swf_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  for (genvar b = 0; b < 4; b++) begin : g_read_binary
    assign read_pointer_synced[b] = ^read_gray_synced[3:b];
  end

  // WRITE LEVEL
  logic [3:0] write_distance;

  assign write_distance = write_pointer - read_pointer_synced;
  assign write_full     = write_distance[3];
  assign write_level    = write_hold ? 4'd0 : write_distance;

  // READ POINTER
  logic [3:0] read_distance;

  assign read_distance     = write_pointer_synced - read_pointer;
  assign read_valid        = (read_distance != 4'd0) & ~read_hold;
  assign read_level        = read_hold ? 4'd0 : read_distance;
  assign read_pointer_next = read_pointer + 4'(read_enable & read_valid);
  assign read_data         = memory[read_pointer[2:0]];

  always_ff @(posedge read_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  swf_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  for (genvar b = 0; b < 4; b++) begin : g_write_binary
    assign write_pointer_synced[b] = ^write_gray_synced[3:b];
  end

  // FAR POINTER AT THE CORE SIDE
  if (CORE_READS) begin : g_far_write
    assign far_gray = write_gray_synced;
  end else begin : g_far_read
    assign far_gray = read_gray_synced;
  end

endmodule
