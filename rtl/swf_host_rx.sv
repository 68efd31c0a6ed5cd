// Host receive port: AXI4-Stream slave, 32-to-64 packer and a four-word buffer.
module swf_host_rx
  import swf_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-STREAM SLAVE
  input  logic [31:0] host_in_tdata,
  input  logic [3:0]  host_in_tkeep,
  input  logic        host_in_tlast,
  input  logic        host_in_tuser,
  input  logic        host_in_tvalid,
  output logic        host_in_tready,

  // PARSER SIDE
  input  logic        pace,
  input  logic [8:0]   pace_step,       // 1/256 core cycle a byte
  output logic        in_valid,
  output word_t       in_word,
  input  logic        in_read,
  output logic        rule_break
);

  localparam int          ENTRIES      = 4;
  localparam logic [10:0] PACE_RETURN  = 11'd64;   // per cycle, in 1/64 cycle
  localparam logic [10:0] PACE_LIMIT   = 11'd112;

  // INPUT REGISTER
  // tkeep[0] is always set, so only the upper bits give the byte count.
  logic [31:0] data_q;
  logic [3:1]  keep_q;
  logic        last_q;
  logic        user_q;
  logic        transfer_q;
  logic        tvalid_q;
  logic        unused_keep;

  assign unused_keep = host_in_tkeep[0];

  always_ff @(posedge clk_core) begin
    data_q <= host_in_tdata;
    keep_q <= host_in_tkeep[3:1];
    last_q <= host_in_tlast;
    user_q <= host_in_tuser;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transfer_q <= 1'b0;
      tvalid_q   <= 1'b0;
    end else begin
      transfer_q <= host_in_tvalid & host_in_tready;
      tvalid_q   <= host_in_tvalid;
    end
  end

  // PACKER
  logic       high_half;
  logic       word_first;
  logic       low_write;
  logic       high_write;
  logic [1:0] keep_count;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  assign keep_count = keep_q[3] ? 2'd3 : keep_q[2] ? 2'd2 : keep_q[1] ? 2'd1 : 2'd0;
  assign low_write  = transfer_q & ~high_half;
  assign high_write = transfer_q & (high_half | last_q);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      high_half     <= 1'b0;
      word_first    <= 1'b1;
      write_pointer <= 3'd0;
    end else if (high_write) begin
      high_half     <= 1'b0;
      word_first    <= last_q;
      write_pointer <= write_pointer + 3'd1;
    end else if (low_write) begin
      high_half     <= 1'b1;
    end
  end

  // BUFFER
  // A short last word is written whole from the low half, so the high half holds the
  // same bytes and the count tells them apart.
  logic [ENTRIES-1:0][31:0]                  low_data;
  logic [ENTRIES-1:0][31:0]                  high_data;
  logic [ENTRIES-1:0][$bits(word_t)-65:0]    side;   // first, last, error, count

  // Each half of an entry has its own clock gate, so the buffer needs no hold path.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic low_clock;
    logic high_clock;

    swf_clock_gate u_low_gate (
      .clock       (clk_core),
      .enable      (low_write && write_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clock (low_clock)
    );

    swf_clock_gate u_high_gate (
      .clock       (clk_core),
      .enable      (high_write && write_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_data[i] <= data_q;
    end

    always_ff @(posedge high_clock) begin
      high_data[i] <= data_q;
      side[i]      <= {word_first, last_q, last_q & user_q, high_half, keep_count};
    end
  end

  // READ SIDE
  logic [2:0] level;
  logic       pop;

  assign level    = write_pointer - read_pointer;
  assign in_valid = level != 3'd0;
  assign pop      = in_read & in_valid;
  assign in_word  = {side[read_pointer[1:0]], high_data[read_pointer[1:0]], low_data[read_pointer[1:0]]};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 3'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // PACE
  // The balance counts in 1/64 cycle. A transfer of four bytes adds one pace step, four
  // times its 1/256 cycle, and every cycle takes 64 off. At the reset step that is four
  // transfers in 17 cycles, two words.
  logic [10:0] pace_balance;
  logic [10:0] pace_balance_next;
  logic [10:0] pace_charged;

  assign pace_charged      = pace_balance + (transfer_q ? {2'd0, pace_step} : 11'd0);
  assign pace_balance_next = (pace_charged > PACE_RETURN) ? pace_charged - PACE_RETURN : 11'd0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pace_balance <= 11'd0;
    end else begin
      pace_balance <= pace_balance_next;
    end
  end

  // READY
  // Ready is a register, so it is set only when a transfer that may be in flight and one
  // more both fit in the buffer. Under pace, a transfer in flight reaches the balance a
  // cycle late, so ready is held for single cycles.
  logic [2:0] level_next;
  logic       room;
  logic       pace_room;

  assign level_next = level + 3'(high_write) - 3'(pop);
  assign room       = (level_next + 3'(host_in_tready)) < 3'(ENTRIES);
  assign pace_room  = ~host_in_tready & (pace_balance_next <= PACE_LIMIT);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_in_tready <= 1'b0;
    end else begin
      host_in_tready <= room & (pace_room | ~pace);
    end
  end

  // TVALID GAPS
  logic in_frame;
  logic gap_seen;
  logic gap;

  assign gap = in_frame & ~tvalid_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_frame   <= 1'b0;
      gap_seen   <= 1'b0;
      rule_break <= 1'b0;
    end else begin
      if (transfer_q) begin
        in_frame <= ~last_q;
      end

      if (transfer_q && last_q) begin
        gap_seen <= 1'b0;
      end else if (gap) begin
        gap_seen <= 1'b1;
      end

      rule_break <= gap & ~gap_seen;
    end
  end

endmodule
