// Forwarding decisions, egress busy flags and class buffer reservations.
module swf_arbiter
  import swf_pkg::*;
(
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic [3:0]      request_valid,
  input  logic [3:0][3:0] request_mask,
  input  logic [3:0]      request_class,
  input  logic [3:0]      request_store_only,
  output logic [3:0]      response_valid,
  output logic [3:0][3:0] response_bypass,
  output logic [3:0][3:0] response_store,
  input  logic [3:0]      egress_up,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]      egress_done,     // the host egress is never busy
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][1:0] buffer_release,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][1:0] stored_ready,    // the host egress starts its own frames
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]      host_accept,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][1:0] cut_fits,        // no cut-through to the host egress
  input  logic [3:0][1:0] stored_fits,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            tx_stop,
  output logic            line_busy,
  output logic [3:0][1:0] grant_start
);

  // First candidate after the last winner.
  function automatic logic [3:0] round_robin(input logic [3:0] candidates, input logic [1:0] last);
    logic [3:0] pick;
    logic       found;
    logic [1:0] index;
    pick  = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (candidates[index] && !found) begin
        pick[index] = 1'b1;
        found       = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        encode = 2'(i);
      end
    end
  endfunction

  // STATE
  logic [2:0]            busy;
  logic [3:0][1:0]       reserved;
  logic [2:0][1:0]       start_last;   // round robin of frame starts per line egress
  logic [3:0][1:0][1:0]  store_last;   // round robin of stores per egress and class

  // REQUEST TERMS
  // A request is new in every cycle in which its response is not showing.
  logic [3:0]       pending;
  logic [3:0][3:0]  want;
  logic [3:0][3:0]  cut_ok;
  logic [3:0][1:0]  store_free;
  logic [3:0][3:0]  store_ok;
  logic             host_feasible;

  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      for (int c = 0; c < CLASSES; c++) begin
        store_free[d][c] = !reserved[d][c] && (d < LINE_PORTS || host_accept[c]);
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      pending[i] = request_valid[i] && !response_valid[i];
      for (int d = 0; d < PORTS; d++) begin
        want[i][d]     = pending[i] && request_mask[i][d] && egress_up[d] && i != d;
        cut_ok[i][d]   = 1'b0;
        store_ok[i][d] = want[i][d] && store_free[d][request_class[i]];
        if (d < LINE_PORTS) begin
          cut_ok[i][d] = want[i][d]
                      && !busy[d]
                      && !tx_stop
                      && cut_fits[d][request_class[i]]
                      && !reserved[d][request_class[i]]
                      && !request_store_only[i];
        end
      end
    end
  end

  // The host takes part only when every destination could take its frame, so a
  // waiting host request does not keep winning slots that it then gives up. The
  // check is a cycle old to keep it off the decision path. The host's answer is
  // still decided by what it wins in the current cycle.
  logic host_possible;

  always_comb begin
    host_possible = 1'b1;
    for (int d = 0; d < PORTS; d++) begin
      if (want[HOST_PORT][d] && !cut_ok[HOST_PORT][d] && !store_ok[HOST_PORT][d]) begin
        host_possible = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_feasible <= 1'b1;
    end else begin
      host_feasible <= host_possible;
    end
  end

  // FRAME STARTS PER LINE EGRESS
  logic [3:0][3:0] bypass_win;    // [ingress][egress]
  logic [2:0][1:0] start_win;

  for (genvar d = 0; d < LINE_PORTS; d++) begin : g_start
    logic       start_ok;
    logic [1:0] stored_go;
    logic [3:0] cut_scheduled;
    logic [3:0] cut_best_effort;
    logic [3:0] cut_candidates;
    logic [3:0] cut_grant;

    assign start_ok = egress_up[d] && !busy[d] && !tx_stop;

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        stored_go[c] = start_ok && stored_ready[d][c] && stored_fits[d][c];
      end
      for (int i = 0; i < PORTS; i++) begin
        logic eligible;
        eligible           = cut_ok[i][d] && (i != HOST_PORT || host_feasible);
        cut_scheduled[i]   = eligible && request_class[i];
        cut_best_effort[i] = eligible && !request_class[i];
      end
      cut_candidates = '0;
      if (!stored_go[1]) begin
        if (|cut_scheduled) begin
          cut_candidates = cut_scheduled;
        end else if (!stored_go[0]) begin
          cut_candidates = cut_best_effort;
        end
      end
    end

    assign cut_grant = round_robin(cut_candidates, start_last[d]);

    assign start_win[d][1] = stored_go[1];
    assign start_win[d][0] = stored_go[0] && !stored_go[1] && !(|cut_scheduled);

    for (genvar i = 0; i < PORTS; i++) begin : g_bypass
      assign bypass_win[i][d] = cut_grant[i];
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_no_bypass
    assign bypass_win[i][HOST_PORT] = 1'b0;
  end

  // STORES PER EGRESS AND CLASS
  logic [3:0][3:0] store_win;

  for (genvar d = 0; d < PORTS; d++) begin : g_store
    logic [1:0][3:0] candidates;
    logic [1:0][3:0] grant;

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < PORTS; i++) begin
          candidates[c][i] = store_ok[i][d]
                          && !bypass_win[i][d]
                          && request_class[i] == c[0]
                          && (i != HOST_PORT || host_feasible);
        end
      end
    end

    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      assign grant[c] = round_robin(candidates[c], store_last[d][c]);
    end

    for (genvar i = 0; i < PORTS; i++) begin : g_win
      assign store_win[i][d] = grant[0][i] | grant[1][i];
    end
  end

  // COMMIT
  // Line requests are answered at once. The host request is answered only when
  // every destination that is up takes the frame in this cycle.
  logic            host_ok;
  logic [3:0]      commit;
  logic [3:0][3:0] bypass;
  logic [3:0][3:0] store;

  always_comb begin
    host_ok = host_feasible;
    for (int d = 0; d < PORTS; d++) begin
      if (want[HOST_PORT][d] && !bypass_win[HOST_PORT][d] && !store_win[HOST_PORT][d]) begin
        host_ok = 1'b0;
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      commit[i] = pending[i];
      if (i == HOST_PORT) begin
        commit[i] = pending[i] && host_ok;
      end
      bypass[i] = commit[i] ? bypass_win[i] : 4'b0000;
      store[i]  = commit[i] ? store_win[i] : 4'b0000;
    end
  end

  // RESPONSES
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_valid  <= '0;
      response_bypass <= '0;
      response_store  <= '0;
    end else begin
      response_valid  <= commit;
      response_bypass <= bypass;
      response_store  <= store;
    end
  end

  // BUSY FLAGS AND STARTS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy        <= '0;
      start_last  <= '0;
      grant_start <= '0;
    end else begin
      for (int d = 0; d < LINE_PORTS; d++) begin
        logic [3:0] granted;
        for (int i = 0; i < PORTS; i++) begin
          granted[i] = bypass[i][d];
        end
        busy[d] <= (busy[d] && !egress_done[d]) || (|granted) || (|start_win[d]);
        if (|granted) begin
          start_last[d] <= encode(granted);
        end
        grant_start[d] <= start_win[d];
      end
      grant_start[HOST_PORT] <= 2'b00;
    end
  end

  assign line_busy = |busy;

  // RESERVATIONS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserved   <= '0;
      store_last <= '0;
    end else begin
      for (int d = 0; d < PORTS; d++) begin
        for (int c = 0; c < CLASSES; c++) begin
          logic [3:0] granted;
          for (int i = 0; i < PORTS; i++) begin
            granted[i] = store[i][d] && request_class[i] == c[0];
          end
          reserved[d][c] <= (reserved[d][c] && !buffer_release[d][c]) || (|granted);
          if (|granted) begin
            store_last[d][c] <= encode(granted);
          end
        end
      end
    end
  end

endmodule
