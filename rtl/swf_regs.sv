// Core-side register block and event counters behind the control port.
module swf_regs
  import swf_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          core_in_reset,

  // REQUESTS FROM THE CONTROL PORT
  input  logic                          request_valid,
  input  logic                          request_write,
  input  logic [11:0]                   request_address,
  input  logic [31:0]                   request_wdata,
  input  logic [3:0]                    request_wstrb,
  output logic                          response_valid,
  output logic [31:0]                   response_rdata,
  output logic [1:0]                    response_code,

  // CONFIGURATION
  output logic                          tx_stop,
  output logic [3:0]                    port_reset_bits,   // rx0, rx1, rx2, tx
  output logic [3:0]                    saf_limit,
  output logic [15:0]                   age_period,
  output logic [1:0][10:0]              max_frame,         // 0 best effort, 1 scheduled
  output logic [8:0]                    byte_time,         // 1/256 core cycle
  output logic                          check_write,       // MAX_FRAME or BYTE_TIME written
  output port_config_t [3:0]            port_config,
  output logic [3:0]                    gate_enable,
  output logic [3:0][4:0]               gate_length,

  // GATE LISTS
  output logic [3:0]                    gate_write,
  output logic [3:0]                    gate_index,
  output gate_entry_t                   gate_wdata,
  input  gate_entry_t [3:0]             gate_rdata,

  // ADDRESS TABLE
  output logic                          table_valid,
  output logic                          table_write,
  output logic                          table_way,
  output logic [7:0]                    table_index,
  output logic [63:0]                   table_wdata,
  input  logic                          table_done,
  input  logic [63:0]                   table_rdata,

  // STATUS
  input  logic                          tx_stopped,
  input  logic [3:0]                    clock_lost,        // rx0, rx1, rx2, tx
  input  logic [3:0]                    port_in_reset,     // rx0, rx1, rx2, tx
  input  logic [3:0]                    saf_mode,

  // COUNTER EVENTS
  input  logic [3:0][COUNTERS-1:0][1:0] count_add
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  // REQUEST
  // The previous level resets high, so a request that is already up when the
  // core leaves reset is taken only after it has fallen and risen again.
  logic       request_seen;
  logic       start;
  logic       write_start;
  logic [9:0] word;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_valid;
    end
  end

  assign start = request_valid && !request_seen;
  assign write_start = start && request_write;
  assign word = request_address[11:2];

  logic unused_address;
  assign unused_address = ^request_address[1:0];

  // DECODE
  logic       select_control;
  logic       select_saf_limit;
  logic       select_age_period;
  logic       select_max_frame;
  logic       select_byte_time;
  logic       select_port_config;
  logic       select_table_index;
  logic       select_table_low;
  logic       select_table_high;
  logic       select_table_command;
  logic       select_gate_control;
  logic       select_gate_entry;
  logic       select_counter;
  logic       listed;
  logic       entry_in_list;
  logic [1:0] bank_port;       // PORT_CONFIG and GATE_CONTROL
  logic [1:0] entry_port;      // GATE_ENTRY
  logic [1:0] counter_port;
  logic [2:0] counter_index;

  assign bank_port = word[1:0];
  assign entry_port = word[5:4];
  assign counter_port = word[4:3];
  assign counter_index = word[2:0];
  assign entry_in_list = {1'b0, word[3:0]} < 5'(GATE_LIST_DEPTH);

  // The gate lists read combinationally at this index.
  assign gate_index = word[3:0];

  // READ DATA
  logic [31:0] read_word;
  logic [31:0] entry_word;
  gate_entry_t entry_current;

  assign entry_current = gate_rdata[entry_port];
  assign entry_word = {6'd0, entry_current.scheduled_open, entry_current.best_effort_open, 4'd0, entry_current.interval};

  always_comb begin
    select_control = 1'b0;
    select_saf_limit = 1'b0;
    select_age_period = 1'b0;
    select_max_frame = 1'b0;
    select_byte_time = 1'b0;
    select_port_config = 1'b0;
    select_table_index = 1'b0;
    select_table_low = 1'b0;
    select_table_high = 1'b0;
    select_table_command = 1'b0;
    select_gate_control = 1'b0;
    select_gate_entry = 1'b0;
    select_counter = 1'b0;
    listed = 1'b1;
    read_word = '0;

    casez (word)
      10'b00_0000_0100: begin
        select_control = 1'b1;
        read_word = {27'd0, port_reset_bits, tx_stop};
      end
      10'b00_0000_0101: begin
        read_word = {19'd0, saf_mode, port_in_reset, clock_lost, tx_stopped};
      end
      10'b00_0000_0110: begin
        select_saf_limit = 1'b1;
        read_word = {28'd0, saf_limit};
      end
      10'b00_0000_0111: begin
        select_age_period = 1'b1;
        read_word = {16'd0, age_period};
      end
      10'b00_0000_1000: begin
        select_max_frame = 1'b1;
        read_word = {5'd0, max_frame[1], 5'd0, max_frame[0]};
      end
      10'b00_0000_1001: begin
        select_byte_time = 1'b1;
        read_word = {23'd0, byte_time};
      end
      10'b00_0000_11??: begin
        select_port_config = 1'b1;
        read_word = {8'd0, port_config[bank_port].class_map, 1'b0, port_config[bank_port].default_pcp, port_config[bank_port].default_vid};
      end
      10'b00_0001_0000: begin
        select_table_index = 1'b1;
        read_word = {23'd0, table_way, table_index};
      end
      10'b00_0001_0001: begin
        select_table_low = 1'b1;
        read_word = table_wdata[31:0];
      end
      10'b00_0001_0010: begin
        select_table_high = 1'b1;
        read_word = table_wdata[63:32];
      end
      10'b00_0001_0011: begin
        select_table_command = 1'b1;
      end
      10'b00_0010_00??: begin
        select_gate_control = 1'b1;
        read_word = {19'd0, gate_length[bank_port], 7'd0, gate_enable[bank_port]};
      end
      10'b00_01??_????: begin
        select_gate_entry = 1'b1;
        read_word = entry_in_list ? entry_word : 32'd0;
      end
      10'b00_100?_????: begin
        select_counter = 1'b1;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  // The gate check thresholds are worked out again after this pulse, which comes in the cycle of the write, one edge
  // before the new value is seen.
  assign check_write = write_start && (select_max_frame || select_byte_time) && |request_wstrb;

  // CONFIGURATION WRITES
  // Every clock gate of this block is also open in reset, so that a simulation that starts
  // in reset, with no falling edge of core_rst_n, applies the resets at the gated edges.
  logic write_clock;

  swf_clock_gate u_write_gate (
    .clock       (clk_core),
    .enable      (write_start || core_in_reset),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_stop <= 1'b0;
      port_reset_bits <= '0;
      saf_limit <= 4'd4;
      age_period <= '0;
      max_frame[0] <= 11'd1522;
      max_frame[1] <= 11'd1522;
      byte_time <= 9'd273;
    end else begin
      if (write_start && select_control && request_wstrb[0]) begin
        tx_stop <= request_wdata[0];
        port_reset_bits <= request_wdata[4:1];
      end

      if (write_start && select_saf_limit && request_wstrb[0]) begin
        saf_limit <= request_wdata[3:0];
      end

      if (write_start && select_age_period && request_wstrb[0]) begin
        age_period[7:0] <= request_wdata[7:0];
      end
      if (write_start && select_age_period && request_wstrb[1]) begin
        age_period[15:8] <= request_wdata[15:8];
      end

      if (write_start && select_max_frame && request_wstrb[0]) begin
        max_frame[0][7:0] <= request_wdata[7:0];
      end
      if (write_start && select_max_frame && request_wstrb[1]) begin
        max_frame[0][10:8] <= request_wdata[10:8];
      end
      if (write_start && select_max_frame && request_wstrb[2]) begin
        max_frame[1][7:0] <= request_wdata[23:16];
      end
      if (write_start && select_max_frame && request_wstrb[3]) begin
        max_frame[1][10:8] <= request_wdata[26:24];
      end

      if (write_start && select_byte_time && request_wstrb[0]) begin
        byte_time[7:0] <= request_wdata[7:0];
      end
      if (write_start && select_byte_time && request_wstrb[1]) begin
        byte_time[8] <= request_wdata[8];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_registers
    logic write_port_config;
    logic write_gate_control;

    assign write_port_config = write_start && select_port_config && bank_port == 2'(p);
    assign write_gate_control = write_start && select_gate_control && bank_port == 2'(p);

    always_ff @(posedge write_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        port_config[p].default_vid <= 12'd1;
        port_config[p].default_pcp <= 3'd0;
        port_config[p].class_map <= 8'hC0;
        gate_enable[p] <= 1'b0;
        gate_length[p] <= 5'd1;
      end else begin
        if (write_port_config && request_wstrb[0]) begin
          port_config[p].default_vid[7:0] <= request_wdata[7:0];
        end
        if (write_port_config && request_wstrb[1]) begin
          port_config[p].default_vid[11:8] <= request_wdata[11:8];
          port_config[p].default_pcp <= request_wdata[14:12];
        end
        if (write_port_config && request_wstrb[2]) begin
          port_config[p].class_map <= request_wdata[23:16];
        end

        if (write_gate_control && request_wstrb[0]) begin
          gate_enable[p] <= request_wdata[0];
        end
        if (write_gate_control && request_wstrb[1]) begin
          gate_length[p] <= request_wdata[12:8];
        end
      end
    end
  end

  // GATE ENTRY WRITES
  // Partial strobes merge with the entry as it stands, so the write goes out
  // one cycle later while the request still holds the address.
  gate_entry_t entry_merged;
  logic [19:0] interval_mask;

  assign interval_mask = {{4{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};
  assign entry_merged.interval = (entry_current.interval & ~interval_mask) | (request_wdata[19:0] & interval_mask);
  assign entry_merged.best_effort_open = request_wstrb[3] ? request_wdata[24] : entry_current.best_effort_open;
  assign entry_merged.scheduled_open = request_wstrb[3] ? request_wdata[25] : entry_current.scheduled_open;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_write <= '0;
      gate_wdata <= '0;
    end else begin
      gate_write <= '0;
      if (write_start && select_gate_entry && entry_in_list) begin
        gate_write[entry_port] <= 1'b1;
      end
      gate_wdata <= entry_merged;
    end
  end

  // TABLE ACCESS
  logic command_start;
  logic command_finish;

  assign command_start = write_start && select_table_command && request_wstrb[0] && (request_wdata[7:0] == 8'd1 || request_wdata[7:0] == 8'd2);
  assign command_finish = table_valid && table_done;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_valid <= 1'b0;
      table_write <= 1'b0;
    end else begin
      if (command_start) begin
        table_valid <= 1'b1;
        table_write <= request_wdata[1];
      end
      if (command_finish) begin
        table_valid <= 1'b0;
      end
    end
  end

  // The table registers load on a write or when a read command ends.
  logic table_clock;

  swf_clock_gate u_table_gate (
    .clock       (clk_core),
    .enable      (write_start || command_finish || core_in_reset),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_way <= 1'b0;
      table_index <= '0;
      table_wdata <= '0;
    end else begin
      if (write_start && select_table_index && request_wstrb[0]) begin
        table_index <= request_wdata[7:0];
      end
      if (write_start && select_table_index && request_wstrb[1]) begin
        table_way <= request_wdata[8];
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (write_start && select_table_low && request_wstrb[lane]) begin
          table_wdata[8*lane +: 8] <= request_wdata[8*lane +: 8];
        end
        if (write_start && select_table_high && request_wstrb[lane]) begin
          table_wdata[32 + 8*lane +: 8] <= request_wdata[8*lane +: 8];
        end
      end

      if (command_finish && !table_write) begin
        table_wdata <= table_rdata;
      end
    end
  end

  // COUNTERS
  // A counter keeps its low seven bits as a plain counter and its upper 25 bits
  // in a ring that passes a serial incrementer one bit a cycle. The low part
  // overflows at most once in 42 cycles, so its carry never waits more than one
  // 25-cycle turn. The final carry of a turn is dropped, which wraps the counter.
  localparam int LOW_BITS = 7;
  localparam int RING_BITS = 32 - LOW_BITS;

  logic [4:0]                             ring_phase;      // ring bit at the incrementer
  logic                                   turn_start;
  logic                                   turn_end;
  logic [3:0][COUNTERS-1:0][LOW_BITS-1:0] counter_low;
  logic [3:0][COUNTERS-1:0]               ring_sum;        // upper bit leaving the incrementer

  assign turn_start = ring_phase == 5'd0;
  assign turn_end = ring_phase == 5'(RING_BITS - 1);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_phase <= '0;
    end else if (turn_end) begin
      ring_phase <= '0;
    end else begin
      ring_phase <= ring_phase + 5'd1;
    end
  end

  // The low parts of a port's counters move only in a cycle with an event of that port.
  for (genvar p = 0; p < 4; p++) begin : g_port_counters
    logic count_clock;

    swf_clock_gate u_count_gate (
      .clock       (clk_core),
      .enable      (|count_add[p] || core_in_reset),
      .test_enable (scan_en),
      .gated_clock (count_clock)
    );

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic [LOW_BITS:0]    low_next;
      logic                 carry_pending;     // low part overflowed since the turn began
      logic                 carry;
      logic                 carry_in;
      logic [RING_BITS-1:0] ring;

      assign low_next = {1'b0, counter_low[p][k]} + (LOW_BITS + 1)'(count_add[p][k]);
      assign carry_in = turn_start ? carry_pending : carry;
      assign ring_sum[p][k] = ring[0] ^ carry_in;

      always_ff @(posedge count_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
          counter_low[p][k] <= '0;
        end else begin
          counter_low[p][k] <= low_next[LOW_BITS-1:0];
        end
      end

      always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
          carry_pending <= 1'b0;
          carry <= 1'b0;
          ring <= '0;
        end else begin
          carry_pending <= low_next[LOW_BITS] || (carry_pending && !turn_start);
          carry <= ring[0] && carry_in;
          ring <= {ring_sum[p][k], ring[RING_BITS-1:1]};
        end
      end
    end
  end

  // COUNTER READ
  // The value is taken at the start of the next turn: the low bits at once and
  // the upper bits as the incrementer hands them out, so the read is exact for
  // that cycle.
  logic counter_start;
  logic counter_wait;
  logic counter_shift;
  logic counter_capture;
  logic counter_finish;

  assign counter_start = start && !request_write && select_counter;
  assign counter_capture = (counter_wait && turn_start) || counter_shift;
  assign counter_finish = counter_capture && turn_end;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counter_wait <= 1'b0;
      counter_shift <= 1'b0;
    end else begin
      counter_wait <= request_valid && (counter_start || (counter_wait && !turn_start));
      counter_shift <= request_valid && counter_capture && !turn_end;
    end
  end

  // RESPONSE
  // A table command or a counter read answers once its data is in. The response
  // stays up until the request falls.
  logic response_now;

  assign response_now = (start && !command_start && !counter_start) || command_finish || counter_finish;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid && (response_valid || response_now);
    end
  end

  logic response_clock;

  swf_clock_gate u_response_gate (
    .clock       (clk_core),
    .enable      (start || counter_capture || core_in_reset),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_rdata <= '0;
      response_code <= OKAY;
    end else begin
      if (start) begin
        response_code <= listed ? OKAY : DECERR;
      end

      if (counter_wait && turn_start) begin
        response_rdata[LOW_BITS-1:0] <= counter_low[counter_port][counter_index];
      end else if (start) begin
        response_rdata[LOW_BITS-1:0] <= read_word[LOW_BITS-1:0];
      end

      // The upper bits load on exactly the gate's enable.
      if (counter_capture) begin
        response_rdata[31:LOW_BITS] <= {ring_sum[counter_port][counter_index], response_rdata[31:LOW_BITS+1]};
      end else begin
        response_rdata[31:LOW_BITS] <= read_word[31:LOW_BITS];
      end
    end
  end

endmodule
