// Gate list and window flags of one egress port.
module swf_gate_sched
  import swf_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int PORT = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             core_in_reset,
  input  logic             cycle_start_pulse,
  input  logic             enable,
  input  logic [4:0]       length,
  input  logic             entry_write,
  input  logic [3:0]       entry_index,
  input  gate_entry_t      entry_data,
  output gate_entry_t      entry_rdata,
  input  logic [1:0][13:0] cut_threshold,      // core cycles
  input  logic [1:0]       cut_valid,
  input  logic             check_write,        // MAX_FRAME or BYTE_TIME, one edge ahead of the value
  input  logic [1:0]       stored_new,
  input  logic [1:0]       stored_valid,
  input  logic [1:0][13:0] stored_threshold,
  output logic [1:0]       gate_open,
  output logic [1:0]       cut_fits,
  output logic [1:0]       stored_fits
);

  localparam int INDEX_BITS = $clog2(GATE_LIST_DEPTH);

  // GATE LIST
  gate_entry_t [GATE_LIST_DEPTH-1:0] list;

  // Each entry has its own clock gate, so the entries need no hold path. The gates are
  // also open in reset, so that a simulation that starts in reset, with no falling edge of
  // core_rst_n, clears the entries at the clock edges.
  for (genvar e = 0; e < GATE_LIST_DEPTH; e++) begin : g_entry
    logic entry_clock;

    swf_clock_gate u_entry_gate (
      .clock       (clk_core),
      .enable      ((entry_write && entry_index == 4'(e)) || core_in_reset),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        list[e] <= '0;
      end else begin
        list[e] <= entry_data;
      end
    end
  end

  always_comb begin
    entry_rdata = '0;
    if ({1'b0, entry_index} < 5'(GATE_LIST_DEPTH)) begin
      entry_rdata = list[entry_index[INDEX_BITS-1:0]];
    end
  end

  // LIST SEQUENCE
  logic                          enable_seen;
  logic [INDEX_BITS-1:0]         index;
  logic [INDEX_BITS-1:0]         last_index;
  logic [GATE_INTERVAL_BITS-1:0] time_left;
  logic                          restart;
  logic                          entry_end;
  logic                          wrap;
  logic [INDEX_BITS-1:0]         next_index;
  logic [INDEX_BITS-1:0]         length_index;
  gate_entry_t                   next_entry;

  assign restart   = enable && (!enable_seen || cycle_start_pulse);
  assign entry_end = enable_seen && time_left <= GATE_INTERVAL_BITS'(1);
  assign wrap      = index == last_index;

  always_comb begin
    next_index = index + 1'b1;
    if (restart || wrap) begin
      next_index = '0;
    end
  end

  assign next_entry = list[next_index];

  // LENGTH 0 runs one entry, and a length above the depth runs the whole list.
  always_comb begin
    length_index = INDEX_BITS'(length - 5'd1);
    if (length == 5'd0) begin
      length_index = '0;
    end else if (length > 5'(GATE_LIST_DEPTH)) begin
      length_index = INDEX_BITS'(GATE_LIST_DEPTH - 1);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_seen <= 1'b0;
      index       <= '0;
      last_index  <= '0;
      time_left   <= '0;
      gate_open   <= 2'b11;
    end else begin
      enable_seen <= enable;
      if (!enable) begin
        time_left <= '0;
        gate_open <= 2'b11;
      end else if (restart || entry_end) begin
        index     <= next_index;
        time_left <= next_entry.interval;
        gate_open <= {next_entry.scheduled_open, next_entry.best_effort_open};
        if (next_entry.interval == '0) begin
          time_left <= GATE_INTERVAL_BITS'(1);
        end
        if (restart || wrap) begin
          last_index <= length_index;
        end
      end else begin
        time_left <= time_left - 1'b1;
      end
    end
  end

  // WINDOW FLAGS
  // The flags of the cycle in which a new MAX_FRAME or BYTE_TIME lands were formed with the old thresholds, so the
  // write clears them at that edge.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_fits    <= 2'b11;
      stored_fits <= 2'b11;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (!enable) begin
          cut_fits[c]    <= 1'b1;
          stored_fits[c] <= 1'b1;
        end else if (check_write) begin
          cut_fits[c]    <= 1'b0;
          stored_fits[c] <= 1'b0;
        end else begin
          cut_fits[c]    <= gate_open[c] && cut_valid[c] && time_left >= GATE_INTERVAL_BITS'(cut_threshold[c]);
          stored_fits[c] <= gate_open[c] && stored_valid[c] && !stored_new[c]
                            && time_left >= GATE_INTERVAL_BITS'(stored_threshold[c]);
        end
      end
    end
  end

endmodule
