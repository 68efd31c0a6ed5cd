// Gate check thresholds of the line egresses, worked out in turn by one serial multiplier.
module swf_window_time
  import swf_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    core_in_reset,
  input  logic [9:0]              check_step,         // one byte in 1/256 core cycle
  input  logic                    check_write,        // MAX_FRAME or BYTE_TIME, one edge ahead of the value
  input  logic [1:0][10:0]        max_frame,
  input  logic [2:0][1:0]         stored_new,
  input  logic [2:0][1:0][11:0]   stored_bytes,       // frame length plus the wire allowance
  output logic [1:0][13:0]        cut_threshold,
  output logic [1:0]              cut_valid,
  output logic [2:0][1:0]         stored_valid,
  output logic [2:0][1:0][13:0]   stored_threshold
);

  // CLIENTS
  // Clients 0 to 5 are the class buffers of the line egresses (two per port), 6 and 7 the
  // cut-through thresholds of the two classes. A stored pass is always followed by a cut-through
  // pass, and cut-through passes run back to back while no buffer waits.
  localparam int STORED_CLIENTS = 6;

  logic [5:0]  waiting;          // stored clients with a new length
  logic [1:0]  cut_waiting;      // cut-through clients with a new setting
  logic [7:0]  pending;
  logic [2:0]  last_stored;
  logic [2:0]  next_stored;
  logic        stored_waiting;
  logic        cut_due;
  logic        cut_class;
  logic        active;
  logic        busy;
  logic        start;
  logic [2:0]  client;
  logic [2:0]  next_client;
  logic [11:0] operand;
  logic [13:0] cycles;
  logic        finish;

  assign finish = active && !busy;

  assign pending = {2'b00, waiting};

  // Round robin from the client after the last one served.
  always_comb begin
    next_stored    = last_stored;
    stored_waiting = 1'b0;
    for (int k = 8; k >= 1; k--) begin
      if (pending[3'(int'(last_stored) + k)]) begin
        next_stored    = 3'(int'(last_stored) + k);
        stored_waiting = 1'b1;
      end
    end
  end

  assign start       = !active;
  assign next_client = (stored_waiting && !cut_due) ? next_stored : {2'b11, cut_class};

  // MULTIPLIER
  always_comb begin
    if (client[2:1] == 2'b11) begin
      operand = 12'(max_frame[client[0]]) + 12'(WIRE_ALLOWANCE_BYTES);
    end else begin
      operand = stored_bytes[client[2:1]][client[0]];
    end
  end

  swf_wire_time #(
    .ALLOWANCE_CYCLES (GRANT_BOUND_CYCLES)
  ) u_wire_time (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .start         (start),
    .bytes         (operand),
    .step          (check_step),
    .busy          (busy),
    .cycles        (cycles)
  );

  // PASSES
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active      <= 1'b0;
      client      <= 3'd6;
      last_stored <= 3'd5;
      cut_due     <= 1'b0;
      cut_class   <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      client <= next_client;
      if (next_client[2:1] == 2'b11) begin
        cut_due   <= 1'b0;
        cut_class <= !cut_class;
      end else begin
        cut_due     <= 1'b1;
        last_stored <= next_client;
      end
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // RESULTS
  // A buffer whose new length came in while its pass ran keeps its flag low for the next pass. A write of MAX_FRAME or
  // BYTE_TIME does the same to every threshold, so that no check is made with the old setting after it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting          <= '0;
      stored_valid     <= '0;
      cut_waiting      <= '0;
      cut_valid        <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (check_write) begin
          cut_waiting[c] <= 1'b1;
          cut_valid[c]   <= 1'b0;
        end else if (start && next_client == 3'(STORED_CLIENTS + c)) begin
          cut_waiting[c] <= 1'b0;
        end else if (finish && client == 3'(STORED_CLIENTS + c) && !cut_waiting[c]) begin
          cut_valid[c] <= 1'b1;
        end
      end
      for (int k = 0; k < STORED_CLIENTS; k++) begin
        if (stored_new[k / 2][k % 2] || check_write) begin
          waiting[k]                 <= 1'b1;
          stored_valid[k / 2][k % 2] <= 1'b0;
        end else if (start && next_client == 3'(k)) begin
          waiting[k] <= 1'b0;
        end else if (finish && client == 3'(k) && !waiting[k]) begin
          stored_valid[k / 2][k % 2] <= 1'b1;
        end
      end
    end
  end

  // Each threshold has a clock gate of its own, which opens at the end of its client's pass, so
  // the thresholds need no hold path. The gates are also open in reset, for a simulation that
  // starts there.
  for (genvar k = 0; k < 8; k++) begin : g_threshold
    logic threshold_clock;

    swf_clock_gate u_threshold_gate (
      .clock       (clk_core),
      .enable      ((finish && client == 3'(k)) || core_in_reset),
      .test_enable (scan_en),
      .gated_clock (threshold_clock)
    );

    if (k < STORED_CLIENTS) begin : g_stored
      always_ff @(posedge threshold_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stored_threshold[k / 2][k % 2] <= '1;
        end else begin
          stored_threshold[k / 2][k % 2] <= cycles;
        end
      end
    end else begin : g_cut
      always_ff @(posedge threshold_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
          cut_threshold[k - STORED_CLIENTS] <= '1;
        end else begin
          cut_threshold[k - STORED_CLIENTS] <= cycles;
        end
      end
    end
  end

endmodule
