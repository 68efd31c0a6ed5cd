// Reference model and scoreboard of the switch fabric testbench.
package swf_model_pkg;

  timeunit 1ns;
  timeprecision 10fs;

  // PORTS AND CLASSES
  localparam int PORT_COUNT = 4;
  localparam int HOST = 3;
  localparam int GATE_DEPTH = 8;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_PORT_STATUS     = 12'h004;
  localparam logic [11:0] REG_CONTROL         = 12'h010;
  localparam logic [11:0] REG_STATE           = 12'h014;
  localparam logic [11:0] REG_SAF_LIMIT       = 12'h018;
  localparam logic [11:0] REG_AGE_PERIOD      = 12'h01C;
  localparam logic [11:0] REG_MAX_FRAME       = 12'h020;
  localparam logic [11:0] REG_BYTE_TIME       = 12'h024;
  localparam logic [11:0] REG_PORT_CONFIG     = 12'h030;
  localparam logic [11:0] REG_TABLE_INDEX     = 12'h040;
  localparam logic [11:0] REG_TABLE_DATA_LOW  = 12'h044;
  localparam logic [11:0] REG_TABLE_DATA_HIGH = 12'h048;
  localparam logic [11:0] REG_TABLE_COMMAND   = 12'h04C;
  localparam logic [11:0] REG_GATE_CONTROL    = 12'h080;
  localparam logic [11:0] REG_GATE_ENTRY      = 12'h100;
  localparam logic [11:0] REG_COUNTER         = 12'h200;

  localparam logic [31:0] ID_VALUE          = 32'h5357_4605;
  localparam logic [31:0] MAX_FRAME_RESET   = 32'h05F2_05F2;
  localparam logic [31:0] PORT_CONFIG_RESET = 32'h00C0_0001;
  localparam logic [31:0] GATE_CONTROL_RESET = 32'h0000_0100;
  localparam logic [31:0] BYTE_TIME_RESET   = 32'd273;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // COUNTERS
  localparam int FRAMES_IN   = 0;
  localparam int ERRORS_IN   = 1;
  localparam int DROPS       = 2;
  localparam int CUT_THROUGH = 3;
  localparam int STORED      = 4;
  localparam int STOMPS      = 5;
  localparam int DISCARDS    = 6;
  localparam int RULE_BREAKS = 7;
  localparam int FORWARDED   = 8;    // CUT_THROUGH plus STORED, checked as a sum

  localparam string COUNTER_NAME [9] = '{"FRAMES_IN", "ERRORS_IN", "DROPS", "CUT_THROUGH",
                                         "STORED", "STOMPS", "DISCARDS", "RULE_BREAKS",
                                         "CUT_THROUGH+STORED"};

  // TRANSMIT RESET
  // tx_clk edges after the one that first samples a TX_RESET request
  localparam int TX_LAST_START_EDGE = 1;   // latest edge at which a frame may start
  localparam int TX_STOMP_EDGE = 2;        // an open frame ends with end and error

  // TRANSMIT DROP
  localparam real TX_DROP_NS = 3.4;        // pins at 0 after rst_core_n or the lost decision
  localparam int TX_RELEASE_EDGES = 5;     // tx_clk edges from a released request out of reset
  localparam int TX_LOST_CYCLES = 16;      // clk_core cycles without a toggle before tx_clk is lost

  // PIPELINE BOUNDS
  // Counts of core cycles that the interface note gives as bounds. The bench holds the block to
  // these and never to the depth of one release's pipeline.
  localparam int GRANT_BOUND = 11;         // time-left sample to the first word in the buffer
  localparam int LOOKUP_BOUND = 9;         // destination read to the decision
  localparam int RESTART_BOUND = 9;        // cycle_start edge to entry 0 of every list
  localparam int LOST_BOUND = 25;          // last port clock edge to the lost decision

  // TIMES
  localparam real CUT_THROUGH_NS = 190.0;  // byte 15 in to the first byte out
  localparam real RECOVERY_NS = 2000.0;    // a port clock back to forwarding again
  localparam real MIN_FRAME_NS = 672.0;    // 84 byte times, one decision a line port
  localparam real CORE_PERIOD_MIN = 6.667;
  localparam real CORE_PERIOD_MAX = 7.5;

  // A frame whose last byte came in this recently still needs receive clock edges to write its
  // last word, so a stop or a reset of its port can drop it.
  localparam real INGRESS_TAIL_NS = 24.0;

  // Wire bytes on top of the frame in the gate check: residue, gap, preamble and transmit stages.
  localparam int GATE_WIRE_BYTES = 42;

  // FAILURE REPORTING
  int unsigned fail_count = 0;
  bit verbose = 0;

  class swf_log;
    static function void fail(string message);
      fail_count++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $error("%s", message);
    endfunction

    static function void check_register(bit [11:0] address, bit [31:0] data,
                                        bit [31:0] expected, bit [31:0] mask, string what);
      if ((data & mask) !== (expected & mask)) begin
        string label;
        label = what == "" ? "" : {" (", what, ")"};
        fail($sformatf("register 0x%03x%s: read 0x%08x, expected 0x%08x (mask 0x%08x)",
                       address, label, data, expected, mask));
      end
    endfunction
  endclass

  function automatic void fail(string message);
    swf_log::fail(message);
  endfunction

  function automatic void note(string message);
    if (verbose) $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // BYTE TIME
  // One byte at 125 MHz in 1/256 core cycle, as the host sets BYTE_TIME for its core period.
  function automatic int byte_time_for(real period);
    return int'($floor(2048.0 / period + 0.5));
  endfunction

  // Time left, in core cycles, that a frame of b bytes needs to start: F(b + 42) + 11.
  function automatic int gate_cycles(int bytes, int byte_time);
    longint product;
    product = longint'(bytes + GATE_WIRE_BYTES) * (byte_time + 1);
    return int'((product + 255) / 256) + GRANT_BOUND;
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps runs identical between simulators and netlists.
  class swf_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // FRAME
  class swf_frame;
    static int next_id = 1;

    int id;
    int ingress;
    byte unsigned data [$];
    bit bad;                       // ends with rxN_error or host_in_tuser

    // decoded header
    bit [47:0] destination;
    bit [47:0] source;
    bit has_tag;
    bit [11:0] vid;
    bit [2:0] pcp;
    int traffic_class;
    bit runt;

    // decision
    bit [3:0] dest;
    bit filtered;
    bit decided;

    // driver options
    int gap_after [$];             // byte index after which valid drops
    int gap_cycles [$];
    int idle_before;
    int truncate_after;            // the driver leaves the frame after this many bytes, no end
    realtime not_before;

    // progress
    bit started;
    bit ended;
    bit ignored;                   // started while its port was down
    bit disturbed;                 // cut by a reset or a lost clock
    bit count_sure;

    // expectations a test sets
    bit stomp_expected;            // has to arrive, ending with an error
    bit discard_expected;          // stored, then thrown away
    bit drop_expected;             // dropped at the ingress
    bit stored_expected;           // must not cut through
    bit cut_expected;              // must cut through
    bit droppable;                 // meets other traffic on purpose, so it may be dropped
    bit counted_in;                // FRAMES_IN counted as certain
    bit header_seen;
    bit seen;
    realtime t_out;
    realtime t_out_last;
    realtime t_start;
    realtime t_byte15;
    realtime t_end;

    function new();
      id = next_id++;
      idle_before = 20;
      truncate_after = -1;
      count_sure = 1;
    endfunction

    function int length();
      return data.size();
    endfunction

    // Addresses, optional tag, ethertype, the frame number and filler.
    static function swf_frame build(int ingress, bit [47:0] destination, bit [47:0] source,
                                    int length, bit has_tag, bit [2:0] pcp, bit [11:0] vid,
                                    bit bad);
      swf_frame frame;
      bit [31:0] fill;
      frame = new();
      frame.ingress = ingress;
      frame.bad = bad;
      fill = frame.id * 32'h2545_F491 + 32'h1F;
      for (int k = 0; k < length; k++) begin
        byte unsigned value;
        if (k < 6) value = destination[47 - 8 * k -: 8];
        else if (k < 12) value = source[47 - 8 * (k - 6) -: 8];
        else if (has_tag && k == 12) value = 8'h81;
        else if (has_tag && k == 13) value = 8'h00;
        else if (has_tag && k == 14) value = {pcp, 1'b0, vid[11:8]};
        else if (has_tag && k == 15) value = vid[7:0];
        else if (k == (has_tag ? 16 : 12)) value = 8'h88;
        else if (k == (has_tag ? 17 : 13)) value = 8'hB5;
        else if (k >= 18 && k < 22) value = frame.id[8 * (21 - k) +: 8];
        else begin
          fill = fill * 32'h0019_660D + 32'h3C6E_F35F;
          value = fill[23:16];
        end
        frame.data.push_back(value);
      end
      return frame;
    endfunction

    function string describe();
      string marks;
      marks = "";
      if (bad) marks = {marks, ", bad"};
      if (has_tag) marks = {marks, ", tagged"};
      return $sformatf("frame %0d (ingress %0d, %0d bytes%s, dest %b, class %0d)", id, ingress,
                       data.size(), marks, dest, traffic_class);
    endfunction
  endclass

  // FRAME QUEUE
  // Pushes go through a method, because an element of an array of queues loses its earlier
  // entries when a module task pushes onto it directly (Verilator 5.046).
  class swf_frame_queue;
    swf_frame items [$];

    function void push(swf_frame frame);
      items.push_back(frame);
    endfunction

    function swf_frame pop();
      return items.pop_front();
    endfunction

    function swf_frame head();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  function automatic swf_frame make_frame(int ingress, bit [47:0] destination,
                                          bit [47:0] source, int length, bit has_tag = 0,
                                          bit [2:0] pcp = 0, bit [11:0] vid = 0,
                                          bit bad = 0);
    return swf_frame::build(ingress, destination, source, length, has_tag, pcp, vid, bad);
  endfunction

  function automatic bit [47:0] station(int port, int number);
    return {8'h02, 8'h5A, 8'h00, 8'(port), 8'(number >> 8), 8'(number)};
  endfunction

  localparam bit [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

  // ADDRESS TABLE
  class swf_table;
    bit [63:0] entry [2][256];
    bit loose [2][256];            // removed by aging: only VALID is known

    function void clear();
      foreach (entry[way, index]) begin
        entry[way][index] = '0;
        loose[way][index] = 0;
      end
    endfunction

    static function bit [7:0] hash(bit [47:0] mac, bit [11:0] vid);
      bit [7:0] value;
      value = vid[7:0] ^ {4'h0, vid[11:8]};
      for (int k = 0; k < 6; k++) value ^= mac[8 * k +: 8];
      return value;
    endfunction

    static function bit [63:0] pack(bit valid, bit recent, int port, bit [11:0] vid,
                                    bit [47:0] mac);
      return {valid, recent, 2'(port), vid, mac};
    endfunction

    function int find_way(bit [47:0] mac, bit [11:0] vid);
      bit [7:0] index;
      index = hash(mac, vid);
      for (int way = 0; way < 2; way++) begin
        bit [63:0] value;
        value = entry[way][index];
        if (value[63] && value[47:0] == mac && value[59:48] == vid) return way;
      end
      return -1;
    endfunction

    function int lookup(bit [47:0] mac, bit [11:0] vid);
      int way;
      way = find_way(mac, vid);
      if (way < 0) return -1;
      return int'(entry[way][hash(mac, vid)][61:60]);
    endfunction

    function void learn(bit [47:0] mac, bit [11:0] vid, int port);
      bit [7:0] index;
      int way;
      index = hash(mac, vid);
      way = find_way(mac, vid);
      if (way >= 0) begin
        entry[way][index][62] = 1;
        entry[way][index][61:60] = 2'(port);
        return;
      end
      way = 0;
      if (!entry[0][index][63]) way = 0;
      else if (!entry[1][index][63]) way = 1;
      else if (!entry[0][index][62]) way = 0;
      else if (!entry[1][index][62]) way = 1;
      entry[way][index] = pack(1, 1, port, vid, mac);
      loose[way][index] = 0;
    endfunction

    function void age(int index);
      for (int way = 0; way < 2; way++) begin
        if (entry[way][index][63]) begin
          if (entry[way][index][62]) entry[way][index][62] = 0;
          else begin
            entry[way][index][63] = 0;
            loose[way][index] = 1;
          end
        end
      end
    endfunction

    function void write(int way, int index, bit [63:0] value);
      entry[way][index] = value;
      loose[way][index] = 0;
    endfunction

    function bit agrees(int way, int index, bit [63:0] value);
      if (loose[way][index]) return !value[63];
      return value == entry[way][index];
    endfunction
  endclass

  // GATE WINDOWS
  // The windows of one egress list, planned in ns from a cycle_start edge. The list restarts up to
  // RESTART_BOUND core cycles after that edge, by one delay for every window of that restart, so
  // each frame is judged at every delay that the frames before it left possible.
  localparam int SHIFT_STEPS = 8;          // delays tried per core cycle

  class swf_gate_plan;
    real period;
    realtime window_start [$];
    realtime window_end [$];
    bit window_open [$][2];
    bit [127:0] delays;                    // restart delays still possible
    int frames;

    // The first period can differ from the later ones after a write to a running entry.
    function void plan(realtime restart, int first [], int intervals [], bit open [][2],
                       realtime horizon, real core_period);
      realtime time_now;
      bit first_period;
      period = core_period;
      time_now = restart;
      first_period = 1;
      window_start.delete();
      window_end.delete();
      window_open.delete();
      delays = '0;
      for (int k = 0; k <= RESTART_BOUND * SHIFT_STEPS; k++) delays[k] = 1;
      frames = 0;
      while (time_now < horizon) begin
        foreach (intervals[e]) begin
          window_start.push_back(time_now);
          time_now += (first_period ? first[e] : intervals[e]) * period;
          window_end.push_back(time_now);
          window_open.push_back(open[e]);
        end
        first_period = 0;
      end
    endfunction

    function realtime delay(int k);
      return k * period / SHIFT_STEPS;
    endfunction

    // Delays at which a frame on the wire from `from` to `till` lies in one window open to its class.
    function bit [127:0] fitting(int traffic_class, realtime from, realtime till);
      bit [127:0] mask;
      mask = '0;
      for (int k = 0; k <= RESTART_BOUND * SHIFT_STEPS; k++) begin
        realtime shift;
        shift = delay(k);
        for (int w = 0; w < window_start.size(); w++) begin
          if (from - shift >= window_start[w] && from - shift < window_end[w]) begin
            mask[k] = window_open[w][traffic_class] && till - shift <= window_end[w];
            break;
          end
        end
      end
      return mask;
    endfunction

    // Time from the end of the frame to the end of its window at the earliest delay left.
    function realtime slack(realtime from, realtime till);
      for (int k = 0; k <= RESTART_BOUND * SHIFT_STEPS; k++) begin
        if (!delays[k]) continue;
        for (int w = 0; w < window_start.size(); w++) begin
          if (from - delay(k) >= window_start[w] && from - delay(k) < window_end[w]) begin
            return window_end[w] + delay(k) - till;
          end
        end
      end
      return -1.0e9;
    endfunction

    // End of the window that holds a time at the restart edge itself.
    function realtime end_of(realtime when);
      foreach (window_start[w]) begin
        if (when >= window_start[w] && when < window_end[w]) return window_end[w];
      end
      return -1.0;
    endfunction

    function void show(realtime from, realtime till);
      for (int w = 0; w < window_start.size(); w++) begin
        if (window_end[w] > from - 2000.0 && window_start[w] < till + 2000.0) begin
          $display("  window %0.1f to %0.1f ns, best effort %b, scheduled %b", window_start[w],
                   window_end[w], window_open[w][0], window_open[w][1]);
        end
      end
    endfunction

    function string delay_text();
      int low;
      int high;
      low = -1;
      high = -1;
      for (int k = 0; k <= RESTART_BOUND * SHIFT_STEPS; k++) begin
        if (!delays[k]) continue;
        if (low < 0) low = k;
        high = k;
      end
      if (low < 0) return "none";
      return $sformatf("%0.2f to %0.2f core cycles", real'(low) / SHIFT_STEPS,
                       real'(high) / SHIFT_STEPS);
    endfunction

    // A granted frame lies inside one window open to its class, at a restart delay that every
    // earlier frame of this restart allows.
    function bit check(swf_frame frame, realtime from, realtime till);
      bit [127:0] mask;
      mask = fitting(frame.traffic_class, from, till);
      if (mask == 0) begin
        fail($sformatf("gates: %s from %0.1f to %0.1f ns lies in no window open to its class",
                       frame.describe(), from, till));
        show(from, till);
        return 0;
      end
      if ((mask & delays) == 0) begin
        fail($sformatf("gates: %s from %0.1f to %0.1f ns fits only a restart delay %s",
                       frame.describe(), from, till, "that earlier frames rule out"));
        show(from, till);
        return 0;
      end
      delays &= mask;
      frames++;
      return 1;
    endfunction
  endclass

  // FORWARDING MODEL
  class swf_model;
    swf_table address_table;
    bit [31:0] port_config [PORT_COUNT];
    bit [3:0] saf_limit;
    bit [15:0] age_period;
    bit [31:0] max_frame;
    bit [8:0] byte_time;
    int bad_run [PORT_COUNT];
    int good_run [PORT_COUNT];
    bit saf_mode [PORT_COUNT];

    function new();
      address_table = new();
      reset();
    endfunction

    function void reset();
      address_table.clear();
      foreach (port_config[p]) port_config[p] = PORT_CONFIG_RESET;
      saf_limit = 4;
      age_period = 0;
      max_frame = MAX_FRAME_RESET;
      byte_time = BYTE_TIME_RESET[8:0];
      foreach (bad_run[p]) begin
        bad_run[p] = 0;
        good_run[p] = 0;
        saf_mode[p] = 0;
      end
    endfunction

    function bit [11:0] default_vid(int port);
      return port_config[port][11:0];
    endfunction

    function void parse(swf_frame frame);
      bit [31:0] config_word;
      config_word = port_config[frame.ingress];
      frame.runt = frame.data.size() < 16;
      if (frame.runt) return;
      for (int k = 0; k < 6; k++) begin
        frame.destination[47 - 8 * k -: 8] = frame.data[k];
        frame.source[47 - 8 * k -: 8] = frame.data[6 + k];
      end
      frame.has_tag = frame.data[12] == 8'h81 && frame.data[13] == 8'h00;
      if (frame.has_tag) begin
        frame.pcp = frame.data[14][7:5];
        frame.vid = {frame.data[14][3:0], frame.data[15]};
        if (frame.vid == 0) frame.vid = config_word[11:0];
      end else begin
        frame.pcp = config_word[14:12];
        frame.vid = config_word[11:0];
      end
      frame.traffic_class = config_word[16 + int'(frame.pcp)];
    endfunction

    // Destinations at header time, before ports that are down are taken out.
    function void decide(swf_frame frame);
      int port;
      parse(frame);
      frame.decided = 1;
      frame.dest = '0;
      frame.filtered = 0;
      if (frame.runt) return;
      if (frame.destination[40]) begin
        frame.dest = 4'b1111 & ~(4'b1 << frame.ingress);
        return;
      end
      port = address_table.lookup(frame.destination, frame.vid);
      if (port < 0) frame.dest = 4'b1111 & ~(4'b1 << frame.ingress);
      else if (port == frame.ingress) frame.filtered = 1;
      else frame.dest = 4'b1 << port;
    endfunction

    function bit cut_allowed(int ingress);
      return !saf_mode[ingress];
    endfunction

    // Learning and store-and-forward state at the end of a frame.
    function void finish(swf_frame frame);
      int port;
      port = frame.ingress;
      if (frame.runt || frame.disturbed) return;
      if (frame.bad) begin
        bad_run[port]++;
        good_run[port] = 0;
        if (saf_limit != 0 && bad_run[port] >= saf_limit) saf_mode[port] = 1;
      end else begin
        good_run[port]++;
        bad_run[port] = 0;
        if (saf_limit != 0 && good_run[port] >= saf_limit) saf_mode[port] = 0;
        if (!frame.source[40]) address_table.learn(frame.source, frame.vid, port);
      end
      if (saf_limit == 0) saf_mode[port] = 0;
    endfunction
  endclass

  // EXPECTED COPY AT ONE EGRESS
  class swf_copy;
    swf_frame frame;
    int egress;
    bit must;                      // has to arrive
    bit sure;                      // its counter effects are certain
    bit matched;

    function new(swf_frame frame, int egress, bit must, bit sure);
      this.frame = frame;
      this.egress = egress;
      this.must = must;
      this.sure = sure;
    endfunction
  endclass

  // SCOREBOARD
  class swf_scoreboard;
    swf_model model;
    swf_copy pending [PORT_COUNT][$];

    // expected counters as ranges, and one sum
    longint count_low [PORT_COUNT][9];
    longint count_high [PORT_COUNT][9];

    // state of the ports as the bench drives them
    bit ingress_down [PORT_COUNT];
    bit egress_down [PORT_COUNT];
    realtime ingress_unsafe_until [PORT_COUNT];
    realtime egress_unsafe_until [PORT_COUNT];
    bit store_only [PORT_COUNT];   // egress stopped: a copy may be held or dropped
    swf_frame receiving [PORT_COUNT];

    // statistics
    int delivered [PORT_COUNT];
    int delivered_error [PORT_COUNT];
    int dropped [PORT_COUNT];      // frames that a drop ended at a line egress
    int lost_allowed;
    int losses;                    // frames lost or corrupted
    real worst_latency;            // line ingress to line egress
    int latency_samples;
    real worst_any_latency;        // every cut-through frame, host ingress included
    int any_latency_samples;

    function new(swf_model model);
      this.model = model;
      clear_counters();
      foreach (ingress_down[p]) begin
        ingress_down[p] = 0;
        egress_down[p] = 0;
        ingress_unsafe_until[p] = 0;
        egress_unsafe_until[p] = 0;
        store_only[p] = 0;
        delivered[p] = 0;
        delivered_error[p] = 0;
        dropped[p] = 0;
      end
      worst_latency = 0;
      latency_samples = 0;
      worst_any_latency = 0;
      any_latency_samples = 0;
    endfunction

    function void clear_counters();
      foreach (count_low[p, k]) begin
        count_low[p][k] = 0;
        count_high[p][k] = 0;
      end
    endfunction

    function void count(int port, int counter, bit sure, int amount = 1);
      count_high[port][counter] += amount;
      if (sure) count_low[port][counter] += amount;
      if (counter == CUT_THROUGH || counter == STORED) begin
        count_high[port][FORWARDED] += amount;
        if (sure) count_low[port][FORWARDED] += amount;
      end
    endfunction

    // The sum is known while the split between cut-through and stored is not.
    function void count_forwarded(int port, bit sure);
      count_high[port][CUT_THROUGH] += 1;
      count_high[port][STORED] += 1;
      count_high[port][FORWARDED] += 1;
      if (sure) count_low[port][FORWARDED] += 1;
    endfunction

    function bit ingress_safe(int port);
      return !ingress_down[port] && $realtime >= ingress_unsafe_until[port];
    endfunction

    function bit egress_safe(int port);
      return !egress_down[port] && $realtime >= egress_unsafe_until[port];
    endfunction

    // INGRESS EVENTS
    function void frame_start(swf_frame frame);
      frame.started = 1;
      frame.t_start = $realtime;
      if (!ingress_safe(frame.ingress)) begin
        frame.disturbed = 1;
        frame.count_sure = 0;
      end
      receiving[frame.ingress] = frame;
      if (frame.ignored) return;
      count(frame.ingress, FRAMES_IN, frame.count_sure);
      frame.counted_in = frame.count_sure;
      note($sformatf("start %s", frame.describe()));
    endfunction

    function void frame_header(swf_frame frame);
      frame.t_byte15 = $realtime;
      frame.header_seen = 1;
      if (frame.ignored) return;
      model.decide(frame);
      if (frame.runt) return;
      if (!ingress_safe(frame.ingress)) begin
        frame.disturbed = 1;
        frame.count_sure = 0;
      end
      if (frame.filtered) begin
        count(frame.ingress, DROPS, frame.count_sure);
        note($sformatf("filtered %s", frame.describe()));
        return;
      end
      if (frame.stored_expected == 0 && !model.cut_allowed(frame.ingress)) begin
        frame.stored_expected = 1;
      end
      for (int egress = 0; egress < PORT_COUNT; egress++) begin
        if (frame.dest[egress]) begin
          bit safe;
          bit must;
          bit sure;
          swf_copy copy;
          safe = !frame.disturbed && egress_safe(egress) && !frame.droppable &&
                 !store_only[egress];
          must = (!frame.bad || frame.stomp_expected) && safe;
          sure = frame.count_sure && safe;
          if (frame.discard_expected && safe) begin
            count(egress, STORED, frame.count_sure);
            count(egress, DISCARDS, frame.count_sure);
            continue;
          end
          if (frame.drop_expected && safe) begin
            count(frame.ingress, DROPS, frame.count_sure);
            continue;
          end
          copy = new(frame, egress, must, sure);
          pending[egress].push_back(copy);
        end
      end
      note($sformatf("header %s", frame.describe()));
    endfunction

    function void frame_end(swf_frame frame);
      frame.ended = 1;
      frame.t_end = $realtime;
      if (receiving[frame.ingress] == frame) receiving[frame.ingress] = null;
      if (frame.ignored) return;
      if (!ingress_safe(frame.ingress)) begin
        frame.disturbed = 1;
        frame.count_sure = 0;
        disturb_frame(frame);
      end
      if (frame.bad) count(frame.ingress, ERRORS_IN, frame.count_sure);
      if (!frame.decided) begin
        model.decide(frame);
      end
      if (frame.runt) begin
        count(frame.ingress, DROPS, frame.count_sure);
        return;
      end
      model.finish(frame);
    endfunction

    // A frame cut by its own port: every copy may be lost or stomped.
    function void disturb_frame(swf_frame frame);
      for (int egress = 0; egress < PORT_COUNT; egress++) begin
        for (int k = 0; k < pending[egress].size(); k++) begin
          if (pending[egress][k].frame == frame) begin
            pending[egress][k].must = 0;
            pending[egress][k].sure = 0;
          end
        end
      end
    endfunction

    // When a frame counts as started is not fixed: one cut before its header may not be in
    // FRAMES_IN.
    function void disturb_ingress(int port, realtime safe_from);
      swf_frame frame;
      frame = receiving[port];
      if (frame != null && !frame.ended) begin
        frame.disturbed = 1;
        if (frame.counted_in && !frame.header_seen) begin
          count_low[port][FRAMES_IN] -= 1;
          frame.counted_in = 0;
        end

        // a frame cut before its header has no copies yet, but may be counted as dropped
        if (!frame.header_seen) count_high[port][DROPS] += PORT_COUNT - 1;
        frame.count_sure = 0;
      end
      foreach (pending[egress]) begin
        for (int k = 0; k < pending[egress].size(); k++) begin
          swf_copy copy;
          copy = pending[egress][k];
          if (copy.frame.ingress == port &&
              (!copy.frame.ended || $realtime - copy.frame.t_end < INGRESS_TAIL_NS)) begin
            copy.must = 0;
            copy.sure = 0;
            copy.frame.disturbed = 1;
            copy.frame.count_sure = 0;
          end
        end
      end
      if (safe_from > ingress_unsafe_until[port]) ingress_unsafe_until[port] = safe_from;
    endfunction

    function void disturb_egress(int port, realtime safe_from);
      for (int k = 0; k < pending[port].size(); k++) begin
        pending[port][k].must = 0;
        pending[port][k].sure = 0;
      end
      if (safe_from > egress_unsafe_until[port]) egress_unsafe_until[port] = safe_from;
    endfunction

    // A core reset loses every frame in flight and clears the counters.
    function void core_reset(realtime safe_from);
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int k = 0; k < pending[port].size(); k++) begin
          pending[port][k].must = 0;
          pending[port][k].sure = 0;
          pending[port][k].frame.count_sure = 0;
          pending[port][k].frame.disturbed = 1;
        end
        ingress_unsafe_until[port] = safe_from;
        egress_unsafe_until[port] = safe_from;
      end
      clear_counters();
      model.reset();
    endfunction

    // EGRESS EVENTS
    function bit same_bytes(swf_frame frame, byte unsigned data [$], int count);
      for (int k = 0; k < count; k++) begin
        if (data[k] != frame.data[k]) return 0;
      end
      return 1;
    endfunction

    // A frame cut by its own port ends with an error word, whose bytes are not defined, so up to
    // one word at the end of such a stomped copy is not compared.
    function bit fits(swf_copy copy, byte unsigned data [$], bit error);
      swf_frame frame;
      int size;
      int compared;
      frame = copy.frame;
      size = data.size();
      if (!error) begin
        if (frame.bad || size != frame.data.size()) return 0;
        return same_bytes(frame, data, size);
      end
      if (frame.bad && !frame.disturbed && copy.sure) begin
        if (size != frame.data.size()) return 0;
        return same_bytes(frame, data, size);
      end
      if (frame.stomp_expected || !frame.disturbed) begin
        if (size > frame.data.size()) return 0;
        return same_bytes(frame, data, size - 1);
      end
      if (size > frame.data.size() + 8) return 0;
      compared = size - 8;
      if (compared > frame.data.size()) compared = frame.data.size();
      if (compared < 0) compared = 0;
      return same_bytes(frame, data, compared);
    endfunction

    // One frame seen at an egress, with the launch time of its first byte.
    function void frame_out(int egress, byte unsigned data [$], bit error, realtime t_first);
      int found;
      swf_copy copy;
      swf_frame frame;
      found = -1;

      // the oldest copy that fits
      for (int k = 0; k < pending[egress].size(); k++) begin
        if (found < 0 && fits(pending[egress][k], data, error)) found = k;
      end
      if (found < 0) begin
        string mark;
        mark = error ? " with error" : "";
        losses++;
        fail($sformatf("egress %0d: unexpected %0d-byte frame%s (%s), %0d copies pending",
                       egress, data.size(), mark, head_text(data), pending[egress].size()));
        return;
      end
      copy = take(egress, found);
      frame = copy.frame;
      frame.seen = 1;
      frame.t_out = t_first;
      frame.t_out_last = $realtime;
      copy.matched = 1;
      delivered[egress]++;
      if (error) delivered_error[egress]++;
      if (error && copy.must && !frame.stomp_expected) begin
        losses++;
        fail($sformatf("egress %0d: %s stomped (%0d of %0d bytes)", egress, frame.describe(),
                       data.size(), frame.data.size()));
      end
      if (!error && frame.stomp_expected && copy.sure) begin
        fail($sformatf("egress %0d: %s was not stomped", egress, frame.describe()));
      end
      count_delivered(copy, error, t_first);
      note($sformatf("egress %0d out %s, error %b", egress, frame.describe(), error));
    endfunction

    // Takes a pending copy off its egress. Older copies of the same ingress and class must not be
    // passed.
    function swf_copy take(int egress, int found);
      swf_copy copy;
      swf_frame frame;
      copy = pending[egress][found];
      frame = copy.frame;
      for (int k = 0; k < found; k++) begin
        swf_copy older;
        older = pending[egress][k];
        if (older.frame.ingress == frame.ingress &&
            older.frame.traffic_class == frame.traffic_class) begin
          if (older.must) begin
            fail($sformatf("egress %0d: %s left before %s", egress, frame.describe(),
                           older.frame.describe()));
          end
        end
      end
      for (int k = found - 1; k >= 0; k--) begin
        swf_copy older;
        older = pending[egress][k];
        if (older.frame.ingress == frame.ingress &&
            older.frame.traffic_class == frame.traffic_class) begin
          resolve_missing(older);
          pending[egress].delete(k);
          found--;
        end
      end
      pending[egress].delete(found);
      return copy;
    endfunction

    // The bytes that a dropped copy sent. A drop adds no byte of its own, so a frame that was not
    // disturbed is compared in full. A disturbed one may carry an error word, as in fits().
    function bit fits_dropped(swf_copy copy, byte unsigned data [$]);
      swf_frame frame;
      int size;
      int compared;
      frame = copy.frame;
      size = data.size();
      if (!frame.disturbed) begin
        if (size >= frame.data.size()) return 0;
        return same_bytes(frame, data, size);
      end
      if (size > frame.data.size() + 8) return 0;
      compared = size - 8;
      if (compared > frame.data.size()) compared = frame.data.size();
      if (compared < 0) compared = 0;
      return same_bytes(frame, data, compared);
    endfunction

    // A frame that a core reset or a lost tx_clk dropped at a line egress: it is lost to the
    // reset, never counted as delivered or stomped, and it had to be a copy that may be lost.
    function void frame_dropped(int egress, byte unsigned data [$]);
      int found;
      swf_copy copy;
      found = -1;
      for (int k = 0; k < pending[egress].size(); k++) begin
        if (found < 0 && fits_dropped(pending[egress][k], data)) found = k;
      end
      if (found < 0) begin
        losses++;
        fail($sformatf("egress %0d: unexpected frame dropped after %0d bytes (%s), %0d pending",
                       egress, data.size(), head_text(data), pending[egress].size()));
        return;
      end
      copy = take(egress, found);
      dropped[egress]++;
      note($sformatf("egress %0d dropped %s after %0d bytes", egress, copy.frame.describe(),
                     data.size()));
      resolve_missing(copy);
    endfunction

    function void count_delivered(swf_copy copy, bit error, realtime t_first);
      swf_frame frame;
      int egress;
      bit sure;
      frame = copy.frame;
      egress = copy.egress;
      sure = copy.sure;
      if (error) count(egress, STOMPS, sure);
      if (egress == HOST) begin
        count_forwarded(egress, sure);
        return;
      end
      if (frame.ended == 0 || t_first < frame.t_end) begin
        count(egress, CUT_THROUGH, sure);
        if (frame.stored_expected && sure) begin
          fail($sformatf("egress %0d: %s cut through, it had to be stored", egress,
                         frame.describe()));
        end
        if (sure) latency_sample(frame, egress, t_first);
        return;
      end
      if (frame.cut_expected && sure) begin
        fail($sformatf("egress %0d: %s was stored, it had to cut through", egress,
                       frame.describe()));
      end
      if (frame.ingress != HOST && frame.data.size() >= 64) count(egress, STORED, sure);
      else count_forwarded(egress, sure);
    endfunction

    function void latency_sample(swf_frame frame, int egress, realtime t_first);
      real latency;
      latency = t_first - frame.t_byte15;
      any_latency_samples++;
      if (latency > worst_any_latency) worst_any_latency = latency;
      if (frame.ingress == HOST) return;
      latency_samples++;
      if (latency > worst_latency) worst_latency = latency;
    endfunction

    // A copy that did not arrive: dropped, or stored and discarded, or taken by a port in reset.
    function void resolve_missing(swf_copy copy);
      int egress;
      egress = copy.egress;
      if (copy.must) begin
        losses++;
        fail($sformatf("egress %0d: %s lost", egress, copy.frame.describe()));
        return;
      end
      lost_allowed++;
      count(copy.frame.ingress, DROPS, 0);
      count_high[egress][CUT_THROUGH] += 1;
      count_high[egress][STORED] += 1;
      count_high[egress][FORWARDED] += 1;
      count_high[egress][DISCARDS] += 1;
      count_high[egress][STOMPS] += 1;
    endfunction

    // At a quiet point every pending copy is settled.
    function void settle();
      for (int egress = 0; egress < PORT_COUNT; egress++) begin
        while (pending[egress].size() > 0) begin
          swf_copy copy;
          copy = pending[egress].pop_front();
          resolve_missing(copy);
        end
      end
    endfunction

    function int must_pending();
      int total;
      total = 0;
      foreach (pending[egress]) begin
        for (int k = 0; k < pending[egress].size(); k++) total += pending[egress][k].must;
      end
      return total;
    endfunction

    function int copies_pending();
      int total;
      total = 0;
      foreach (pending[egress]) total += pending[egress].size();
      return total;
    endfunction

    function string head_text(byte unsigned data [$]);
      string text;
      text = "";
      for (int k = 0; k < data.size() && k < 24; k++) text = {text, $sformatf("%02x", data[k])};
      return text;
    endfunction
  endclass

endpackage
