`timescale 1ns / 100fs

module stale_word_tb;

  import swf_pkg::*;
  import sync_model_pkg::*;

  localparam int      PORTS = 3;
  localparam realtime TX_NOMINAL = 8.0ns;
  localparam realtime RESET_MIN = 60ns;     // 8 clk_core cycles at 7.5 ns, more than 8 at any shorter period
  localparam int      SHOWN = 3;            // stale words reported in full per port

  // CLOCKS
  // clk_core runs at the period that the run gives, and clk_cfg is clk_core divided by two, as at the chip's pins.
  // The transmit clock runs within 100 ppm of 125 MHz at a rate and phase drawn from the seed.
  realtime core_period;
  logic    clk_core = 1'b0;
  logic    clk_cfg = 1'b0;
  logic    tx_clk = 1'b0;
  realtime tx_period;
  realtime tx_edges [$];

  initial begin
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      $display("FAIL no core period: the run gives +period_ns");
      $error("no core period");
      $finish;
    end
    core_period = value * 1ns;
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
      if (clk_core)
        clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    tx_period = TX_NOMINAL * (1.0 + (int'($urandom_range(0, 200)) - 100) * 1.0e-6);
    #($urandom_range(0, 79999) * 1.0e-4);
    forever #(tx_period / 2) tx_clk = ~tx_clk;
  end

  always @(posedge tx_clk) begin
    tx_edges.push_back($realtime);
    if (tx_edges.size() > 32)
      void'(tx_edges.pop_front());
  end

  // DESIGN
  // The reset controller and the three line transmit ports, wired as in swf_top with the transmit clock ungated.
  // The transmit drop request of 1.4 is connected by name, so that the testbench also builds against releases
  // whose ports lack it.
  logic       rst_core_n = 1'b0;
  logic       rst_cfg_n = 1'b0;
  logic       core_rst_n;
  logic       core_in_reset;
  logic       cfg_rst_n;
  logic [3:0] port_reset;
  logic       tx_drop_n;
  logic       cycle_start_pulse;

  swf_reset_ctrl u_reset_ctrl (
    .clk_core          (clk_core),
    .cfg_clock         (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .scan_mode         (1'b0),
    .cycle_start       (1'b0),
    .clock_lost        (4'd0),
    .port_reset_bits   (4'd0),
    .core_rst_n        (core_rst_n),
    .core_in_reset     (core_in_reset),
    .cfg_rst_n         (cfg_rst_n),
    .port_reset        (port_reset),
    .cycle_start_pulse (cycle_start_pulse),
    .*
  );

  logic [PORTS-1:0] tx_write;
  word_t            tx_word [PORTS];
  logic [3:0]       tx_level [PORTS];
  logic [7:0]       tx_data [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_start;
  logic [PORTS-1:0] tx_end;
  logic [PORTS-1:0] tx_error;
  logic [PORTS-1:0] tx_idle;
  logic [PORTS-1:0] port_down;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    // The stomp pulse, named underrun up to release 1.7 and stomped from 1.8, is left to .*.
    logic underrun;
    logic stomped;

    swf_tx_port #(.PORT(n)) u_tx_port (
      .clk_core      (clk_core),
      .core_rst_n    (core_rst_n),
      .port_reset    (port_reset[3]),
      .scan_mode     (1'b0),
      .tx_write      (tx_write[n]),
      .tx_word       (tx_word[n]),
      .tx_level      (tx_level[n]),
      .tx_clock      (tx_clk),
      .tx_clock_free (tx_clk),
      .tx_data       (tx_data[n]),
      .tx_valid      (tx_valid[n]),
      .tx_start      (tx_start[n]),
      .tx_end        (tx_end[n]),
      .tx_error      (tx_error[n]),
      .tx_idle       (tx_idle[n]),
      .port_down     (port_down[n]),
      .*
    );
  end

  // FRAMES
  // Bytes 0 and 1 carry the frame number, so that a frame start names its frame. No frame is written with its
  // error flag, so every end with error is a stomp.
  class frame;
    int         id;
    logic [7:0] data [];
    int         words;             // words the buffer accepted
    realtime    flushed = -1.0;    // first core reset after its first word
    realtime    started = -1.0;
    int         sent;              // bytes on the pins
    bit         ended;
    bit         stomped;

    function int word_count();
      return (data.size() + 7) / 8;
    endfunction

    function word_t word(int index);
      word_t value;
      value = '0;
      value.first = (index == 0);
      value.last = (index == word_count() - 1);
      value.count = value.last ? 3'((data.size() - 1) % 8) : 3'd7;
      for (int k = 0; k < 8 && 8 * index + k < data.size(); k++)
        value.data[8 * k +: 8] = data[8 * index + k];
      return value;
    endfunction
  endclass

  frame frames [PORTS][$];

  function automatic frame new_frame(int port);
    frame f;
    int   length;
    f = new;
    f.id = frames[port].size();
    case ($urandom_range(2))
      0:       length = $urandom_range(1, 8);
      1:       length = $urandom_range(9, 64);
      default: length = $urandom_range(65, 200);
    endcase
    f.data = new[length];
    foreach (f.data[k])
      f.data[k] = (k == 0) ? f.id[7:0] : (k == 1) ? f.id[15:8] : 8'(f.id * 37 + k * 11 + port * 101 + 13);
    frames[port].push_back(f);
    return f;
  endfunction

  function automatic int idle_cycles();
    case ($urandom_range(2))
      0:       return 0;
      1:       return $urandom_range(1, 40);
      default: return $urandom_range(41, 300);
    endcase
  endfunction

  // CORE SIDE WRITERS
  // A word is driven only while the buffer has room for it beyond the word accepted at this edge, so the only
  // refusal is a port that went down. The writers keep their own copy of the write pointer and of each slot.
  bit draining;
  int shadow_pointer [PORTS];
  int slot_frame [PORTS][8];
  int slot_word [PORTS][8];

  initial begin
    foreach (slot_frame[n, s]) begin
      slot_frame[n][s] = -1;
      slot_word[n][s] = -1;
    end
  end

  // The egress that writes these buffers is cleared by core_rst_n at once, and so is the request of each writer.
  always @(negedge core_rst_n)
    tx_write = '0;

  for (genvar n = 0; n < PORTS; n++) begin : g_writer
    initial begin
      frame current;
      int   word_index;
      int   idle;
      int   room;
      bit   accepted;

      seed_process($sformatf("%m"), n);
      tx_write[n] = 1'b0;
      tx_word[n] = '0;

      forever begin
        @(posedge clk_core);
        accepted = (tx_write[n] && !port_down[n] && tx_level[n] < 4'd8) === 1'b1;

        if (accepted) begin
          current.words++;
          if (!rst_core_n && current.flushed < 0)
            current.flushed = $realtime;
          slot_frame[n][shadow_pointer[n] % 8] = current.id;
          slot_word[n][shadow_pointer[n] % 8] = word_index;
          shadow_pointer[n]++;
          word_index++;
        end

        if (port_down[n] !== 1'b0 || core_rst_n !== 1'b1)
          shadow_pointer[n] = 0;

        if (rst_core_n !== 1'b1 || port_down[n] !== 1'b0) begin
          current = null;
          idle = idle_cycles();
        end else if (current != null && word_index == current.word_count()) begin
          current = null;
          idle = idle_cycles();
        end else if (current == null && idle > 0) begin
          idle--;
        end else if (current == null && checking && !draining) begin
          current = new_frame(n);
          word_index = 0;
        end

        room = 8 - int'(tx_level[n]) - int'(accepted);
        if (current != null && room > 0) begin
          tx_write[n] <= 1'b1;
          tx_word[n] <= current.word(word_index);
        end else begin
          tx_write[n] <= 1'b0;
        end
      end
    end
  end

  // CORE RESETS
  // Frames whose first word is in a buffer when rst_core_n asserts are flushed. They may still start in the few
  // edges before the request hides the buffer, and an open frame must be stomped (1.3) or dropped (1.4) in that time.
  realtime reset_fell = -1.0e6;
  realtime core_fell = -1.0e6;
  int      resets;
  int      races;
  int      races_measured;
  int      unflushed [PORTS];

  function automatic realtime reset_window();
    return reset_tree_max() + 6 * tx_period;
  endfunction

  always @(negedge rst_core_n) begin
    reset_fell = $realtime;
    for (int n = 0; n < PORTS; n++) begin
      for (int i = unflushed[n]; i < frames[n].size(); i++) begin
        if (frames[n][i].words > 0 && frames[n][i].flushed < 0)
          frames[n][i].flushed = $realtime;
      end
      unflushed[n] = frames[n].size();
    end
  end

  always @(negedge core_rst_n)
    core_fell = $realtime;

  function automatic string reset_sync_path(int port);
    return $sformatf("stale_word_tb.g_port[%0d].u_tx_port.u_reset_sync", port);
  endfunction

  // A race is a port whose request reached its synchronizer at least one transmit edge after core_rst_n fell, so
  // that a pointer cleared by core_rst_n could be taken an edge ahead of the request.
  task automatic count_races();
    realtime request_fell;
    for (int n = 0; n < PORTS; n++) begin
      if (!reset_asserted.exists(reset_sync_path(n)))
        continue;
      races_measured++;
      request_fell = reset_asserted[reset_sync_path(n)];
      foreach (tx_edges[e]) begin
        if (tx_edges[e] > core_fell && tx_edges[e] <= request_fell && request_fell >= reset_fell) begin
          races++;
          break;
        end
      end
    end
  endtask

  // POINTER HISTORY
  // The read pointer and the write pointer as the read side sees it, after each transmit edge.
  typedef struct {
    realtime edge_time;
    int      read_pointer;
    int      write_seen;
  } pointers_t;

  pointers_t pointer_history [PORTS][$];

  function automatic int gray_to_binary(logic [63:0] gray);
    logic [3:0] binary;
    for (int b = 0; b < 4; b++)
      binary[b] = ^(gray[3:0] >> b);
    return $isunknown(binary) ? -1 : int'(binary);
  endfunction

  function automatic int probe_value(string path, bit output_side);
    if (!probes.exists(path))
      return -1;
    return gray_to_binary(output_side ? probes[path].data_out : probes[path].data_in);
  endfunction

  function automatic string pointer_text(int value);
    return (value < 0) ? "?" : $sformatf("%0d", value);
  endfunction

  task automatic record_pointers(int n);
    string     buffer;
    pointers_t entry;
    buffer = $sformatf("stale_word_tb.g_port[%0d].u_tx_port.u_buffer", n);
    entry.edge_time = $realtime - tx_period / 2;
    entry.read_pointer = probe_value({buffer, ".u_read_pointer_sync"}, 1'b0);
    entry.write_seen = probe_value({buffer, ".u_write_pointer_sync"}, 1'b1);
    pointer_history[n].push_back(entry);
    if (pointer_history[n].size() > 6)
      void'(pointer_history[n].pop_front());
  endtask

  // SCOREBOARD
  // The pins are sampled at the falling edge of tx_clk. A byte sent at one edge was chosen from the buffer state
  // after the edge before it.
  typedef struct {
    realtime    edge_time;
    logic       valid;
    logic       start;
    logic       last;
    logic       error;
    logic [7:0] data;
  } pins_t;

  bit    checking;
  bit    open [PORTS];
  bit    resync [PORTS];
  int    frame_index [PORTS];
  int    next_byte [PORTS];
  int    last_started [PORTS];
  int    trace_after [PORTS];
  int    stale_count [PORTS];
  pins_t pin_history [PORTS][$];
  int    frames_sent;
  int    frames_stomped;
  int    frames_dropped;
  int    stale_words;
  int    other_failures;

  initial begin
    foreach (last_started[n])
      last_started[n] = -1;
  end

  function automatic string pins_text(pins_t pins);
    return $sformatf("valid %b start %b end %b error %b data 8'h%h", pins.valid, pins.start, pins.last, pins.error,
                     pins.data);
  endfunction

  function automatic string slot_text(int n, int slot);
    frame f;
    if (slot_frame[n][slot] < 0)
      return $sformatf("slot %0d, never written", slot);
    f = frames[n][slot_frame[n][slot]];
    return $sformatf("slot %0d, word %0d of frame %0d (%s)", slot, slot_word[n][slot], f.id,
                     f.ended ? (f.stomped ? "cut after its start" : "sent whole") :
                       (f.flushed >= 0 ? "flushed unsent by a reset" : "not yet sent"));
  endfunction

  task automatic report_stale(int n, pins_t pins, string what, string expected);
    int read_row;
    stale_words++;
    stale_count[n]++;
    if (stale_count[n] > SHOWN)
      return;
    $display("STALE WORD port %0d at %0.1f ns: %s", n, pins.edge_time, what);
    $display("  seen     %s", pins_text(pins));
    $display("  expected %s", expected);
    $display("  rst_core_n fell at %0.1f ns, core_rst_n at %0.1f ns, port request at %0.1f ns", reset_fell, core_fell,
             reset_asserted.exists(reset_sync_path(n)) ? reset_asserted[reset_sync_path(n)] : -1.0);
    read_row = pointer_history[n].size() - 2;
    for (int i = 0; i < pointer_history[n].size(); i++) begin
      pointers_t row;
      row = pointer_history[n][i];
      $display("  after edge %0.1f ns: read pointer %s, write pointer seen %s, distance %s%s", row.edge_time,
               pointer_text(row.read_pointer), pointer_text(row.write_seen),
               (row.read_pointer < 0 || row.write_seen < 0) ? "?" :
                 $sformatf("%0d", (row.write_seen - row.read_pointer) & 15),
               (i == read_row && row.read_pointer >= 0) ?
                 $sformatf("  <- read %s", slot_text(n, row.read_pointer % 8)) : "");
    end
    for (int i = 0; i < pin_history[n].size(); i++)
      $display("  pins at %0.1f ns: %s", pin_history[n][i].edge_time, pins_text(pin_history[n][i]));
    trace_after[n] = 3;
  endtask

  task automatic report_other(int n, pins_t pins, string what);
    other_failures++;
    if (other_failures <= 10)
      $display("FAIL port %0d at %0.1f ns: %s (%s)", n, pins.edge_time, what, pins_text(pins));
  endtask

  // The frame that may start now: the first one after the last started whose first word is in the buffer and
  // that no reset has flushed, or one flushed so recently that the buffer may not be hidden yet.
  function automatic int expected_start(int n);
    for (int i = last_started[n] + 1; i < frames[n].size(); i++) begin
      frame f;
      f = frames[n][i];
      if (f.words == 0)
        continue;
      if (f.flushed >= 0 && $realtime - f.flushed > reset_window())
        continue;
      return i;
    end
    return -1;
  endfunction

  task automatic close_frame(int n);
    open[n] = 1'b0;
    frame_index[n] = -1;
  endtask

  task automatic check_start(int n, pins_t pins);
    int   candidate;
    frame f;

    if (open[n]) begin
      report_other(n, pins, "frame start inside an open frame");
      close_frame(n);
    end

    candidate = expected_start(n);
    if (candidate < 0 || pins.data !== frames[n][candidate].data[0]) begin
      report_stale(n, pins, "frame start from a stale word",
                   candidate < 0 ? "no frame start, no frame waiting" :
                     $sformatf("no frame start, or 8'h%h to start frame %0d", frames[n][candidate].data[0],
                               candidate));
      open[n] = !pins.last;
      frame_index[n] = -1;
      return;
    end

    for (int i = last_started[n] + 1; i < candidate; i++) begin
      if (frames[n][i].words > 0 && frames[n][i].flushed < 0)
        report_other(n, pins, $sformatf("frame %0d was never sent and no reset flushed it", i));
    end

    f = frames[n][candidate];
    f.started = pins.edge_time;
    f.sent = 1;
    last_started[n] = candidate;
    open[n] = 1'b1;
    frame_index[n] = candidate;
    next_byte[n] = 1;
    if (pins.last) begin
      if (f.data.size() != 1)
        report_other(n, pins, $sformatf("frame %0d ended after 1 byte of %0d", f.id, f.data.size()));
      f.ended = 1'b1;
      frames_sent++;
      close_frame(n);
    end
  endtask

  task automatic check_byte(int n, pins_t pins);
    frame f;
    int   index;

    if (!open[n]) begin
      report_other(n, pins, "byte outside a frame");
      return;
    end

    if (pins.last && pins.error) begin
      if (pins.edge_time - reset_fell > reset_window())
        report_other(n, pins, "stomp with no core reset");
      if (frame_index[n] >= 0) begin
        frames[n][frame_index[n]].ended = 1'b1;
        frames[n][frame_index[n]].stomped = 1'b1;
      end
      frames_stomped++;
      close_frame(n);
      return;
    end

    if (frame_index[n] < 0)
      return;

    f = frames[n][frame_index[n]];
    index = next_byte[n];
    if (index >= f.data.size() || index / 8 >= f.words || pins.data !== f.data[index]) begin
      report_stale(n, pins, $sformatf("byte %0d of frame %0d from a stale word", index, f.id),
                   index >= f.data.size() ? $sformatf("no byte, frame %0d has %0d", f.id, f.data.size()) :
                     $sformatf("8'h%h, byte %0d of frame %0d", f.data[index], index, f.id));
      frame_index[n] = -1;
      return;
    end

    f.sent++;
    next_byte[n]++;
    if (pins.last != (index == f.data.size() - 1))
      report_other(n, pins, $sformatf("frame %0d %s at byte %0d of %0d", f.id, pins.last ? "ended" : "did not end",
                                      index, f.data.size()));
    if (pins.last) begin
      f.ended = 1'b1;
      frames_sent++;
      close_frame(n);
    end
  endtask

  // From 1.4 a core reset drops the open frame, which ends with valid low and no end byte.
  task automatic check_drop(int n, pins_t pins);
    if (pins.edge_time - reset_fell > reset_window())
      report_other(n, pins, "frame cut with no core reset");
    if (frame_index[n] >= 0) begin
      frames[n][frame_index[n]].ended = 1'b1;
      frames[n][frame_index[n]].stomped = 1'b1;
    end
    frames_dropped++;
    close_frame(n);
  endtask

  task automatic check_pins(int n);
    pins_t pins;
    pins.edge_time = $realtime - tx_period / 2;
    pins.valid = tx_valid[n];
    pins.start = tx_start[n];
    pins.last = tx_end[n];
    pins.error = tx_error[n];
    pins.data = tx_data[n];

    if (trace_after[n] > 0) begin
      $display("  pins at %0.1f ns: %s", pins.edge_time, pins_text(pins));
      trace_after[n]--;
    end

    // A buffer word that was never written is unknown in every field, and its first flag then leaves the
    // controls unknown. No other storage here is without a reset.
    if ($isunknown({pins.valid, pins.start, pins.last, pins.error}) || (pins.valid && $isunknown(pins.data))) begin
      if (!resync[n])
        report_stale(n, pins, "unknown outputs from a word never written", "known outputs");
      resync[n] = 1'b1;
      close_frame(n);
    end else if (resync[n]) begin
      if (!pins.valid)
        resync[n] = 1'b0;
    end else if (!pins.valid) begin
      if (pins.start || pins.last || pins.error)
        report_other(n, pins, "frame flags without valid");
      if (open[n])
        check_drop(n, pins);
    end else if (pins.start) begin
      check_start(n, pins);
    end else begin
      check_byte(n, pins);
    end

    pin_history[n].push_back(pins);
    if (pin_history[n].size() > 3)
      void'(pin_history[n].pop_front());
  endtask

  for (genvar n = 0; n < PORTS; n++) begin : g_check
    always @(negedge tx_clk) begin
      record_pointers(n);
      if (checking)
        check_pins(n);
    end
  end

  // WRITE POINTER IN A CORE RESET
  // The pointer of each transmit buffer must stand where it was at the fall of core_rst_n for as long as that
  // reset is asserted. It is read before the design's own reset takes effect in the same time step.
  int pointer_changes;

  for (genvar n = 0; n < PORTS; n++) begin : g_pointer
    logic [3:0] standing;

    always @(negedge core_rst_n)
      standing = g_port[n].u_tx_port.u_buffer.write_pointer;

    always @(negedge clk_core) begin
      if (core_rst_n === 1'b0 && !$isunknown(standing) &&
          g_port[n].u_tx_port.u_buffer.write_pointer !== standing) begin
        pointer_changes++;
        if (pointer_changes <= SHOWN)
          $display("POINTER port %0d at %0.1f ns: write pointer %0d -> %0d while core_rst_n is asserted (since %0.1f ns)",
                   n, $realtime, standing, g_port[n].u_tx_port.u_buffer.write_pointer, core_fell);
        standing = g_port[n].u_tx_port.u_buffer.write_pointer;
      end
    end
  end

`ifdef RESET_SKEW
  // RESET TREE SKEW
  // core_down and write_live share one reset net, and each fall of core_rst_n reaches them up to one clk_core
  // period apart, either way round, drawn per port and per reset. The late register keeps its value until its own
  // arrival and is then forced to its reset value and released. At most one clk_core edge falls in between, and it
  // sees the late register's old value as it would in the design.
  realtime skew_max;

  initial begin
    real value;
    skew_max = $value$plusargs("period_ns=%f", value) ? value * 1ns : 0.0;
    if ($value$plusargs("skew_ns=%f", value))
      skew_max = value * 1ns;
  end

  int   skewed_resets;
  int   skew_windows;        // write_live late with a clk_core edge before it arrived
  logic live_held [PORTS];
  logic down_held [PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : g_skew
    initial
      seed_process($sformatf("%m"), n);

    always @(negedge core_rst_n) begin
      realtime skew;
      realtime edge_seen;
      skew = (int'($urandom_range(0, 19998)) - 9999) * skew_max / 10000;
      skewed_resets++;
      live_held[n] = g_port[n].u_tx_port.u_buffer.g_write_pointer_held.write_live;
      down_held[n] = g_port[n].u_tx_port.u_buffer.core_down;
      if (skew > 0) begin
        force g_port[n].u_tx_port.u_buffer.g_write_pointer_held.write_live = live_held[n];
        edge_seen = -1.0;
        fork
          begin
            @(posedge clk_core);
            edge_seen = $realtime;
          end
        join_none
        #(skew);
        disable fork;
        if (edge_seen >= 0)
          skew_windows++;
        force g_port[n].u_tx_port.u_buffer.g_write_pointer_held.write_live = 1'b0;
        release g_port[n].u_tx_port.u_buffer.g_write_pointer_held.write_live;
      end else if (skew < 0) begin
        force g_port[n].u_tx_port.u_buffer.core_down = down_held[n];
        #(-skew);
        force g_port[n].u_tx_port.u_buffer.core_down = 1'b1;
        release g_port[n].u_tx_port.u_buffer.core_down;
      end
    end
  end
`endif

  // TEST
  initial begin
    int count;
    count = 1000;
    void'($value$plusargs("resets=%d", count));

    #(RESET_MIN + $urandom_range(0, 1000) * 0.1ns);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    wait (port_down === '0);
    #(500ns);
    checking = 1'b1;
    $display("stale-word settings: core period %0.3f ns, transmit period %0.4f ns, reset trees up to %0.2f ns, synchronizer window %0.2f ns",
             core_period, tx_period, reset_tree_max(), sync_window());

    repeat (count) begin
      #($urandom_range(100, 3000) * 1ns + $urandom_range(0, 9999) * 1.0e-4);
      rst_core_n = 1'b0;
      resets++;
      #(30ns);
      count_races();
      #(RESET_MIN - 30ns + $urandom_range(0, 150) * 1ns);
      rst_core_n = 1'b1;
    end

    // DRAIN
    // Every frame written after the last reset must leave whole.
    draining = 1'b1;
    #(10us);
    for (int n = 0; n < PORTS; n++) begin
      for (int i = 0; i < frames[n].size(); i++) begin
        frame f;
        f = frames[n][i];
        if (f.words == f.word_count() && f.flushed < 0 && !(f.ended && !f.stomped)) begin
          other_failures++;
          if (other_failures <= 10)
            $display("FAIL port %0d: frame %0d was written whole and not sent whole (%0d of %0d bytes)", n, f.id,
                     f.sent, f.data.size());
        end
      end
      if (open[n]) begin
        other_failures++;
        $display("FAIL port %0d: a frame is still open at the end", n);
      end
    end

    if (races_measured > 0 && races == 0) begin
      other_failures++;
      $display("FAIL no port request reached its synchronizer an edge after core_rst_n fell, so no race was tried");
    end

`ifdef RESET_SKEW
    $display("reset skew: %0d port resets skewed, %0d with a clk_core edge before write_live's reset arrived",
             skewed_resets, skew_windows);
    if (skew_windows == 0) begin
      other_failures++;
      $display("FAIL no clk_core edge fell between the two arrivals, so the skew was not tried");
    end
`endif

    if (stale_words > 0 || pointer_changes > 0 || other_failures > 0)
      $error("%0d pointer changes, %0d stale words, %0d other failures", pointer_changes, stale_words, other_failures);
    $display("stale-word check: %0d ports, %0d resets, %0d races, %0d frames sent, %0d stomped, %0d dropped, %0d pointer changes, %0d stale words, %0d other failures, %s",
             PORTS, resets, races, frames_sent, frames_stomped, frames_dropped, pointer_changes, stale_words,
             other_failures, (stale_words == 0 && pointer_changes == 0 && other_failures == 0) ? "passed" : "failed");
    $finish;
  end

endmodule
