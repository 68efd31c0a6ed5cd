// Shared types and sizes of the switch fabric.
package swf_pkg;

  // SIZES
  localparam int PORTS = 4;                // ports 0..2 line, 3 host
  localparam int LINE_PORTS = 3;
  localparam int HOST_PORT = 3;
  localparam int CLASSES = 2;              // 1 scheduled, 0 best effort
  localparam int GATE_LIST_DEPTH = 8;
  localparam int GATE_INTERVAL_BITS = 20;
  localparam int FRAME_WORDS = 256;        // one class buffer
  localparam int HOST_ACCEPT_WORDS = 192;  // free words a host ring needs for a new frame
  localparam int WIRE_ALLOWANCE_BYTES = 42; // residue, gap, preamble and transmit stages
  localparam int GRANT_BOUND_CYCLES = 11;   // time-left sample to the transmit buffer, with headroom

  // WORD BETWEEN UNITS
  // Byte k of the word is data[8k+7:8k], byte 0 first on the wire.
  typedef struct packed {
    logic        first;    // first word of a frame
    logic        last;     // last word of a frame
    logic        error;    // with last: bad FCS or cut short
    logic [2:0]  count;    // with last: valid bytes minus one
    logic [63:0] data;
  } word_t;

  localparam int WORD_BITS = 70;

  // CROSSBAR TARGET AT AN EGRESS
  typedef enum logic [1:0] {
    TARGET_BYPASS  = 2'd0,
    TARGET_BUFFER0 = 2'd1,   // best-effort class buffer
    TARGET_BUFFER1 = 2'd2    // scheduled class buffer
  } target_t;

  // PORT CONFIGURATION
  typedef struct packed {
    logic [7:0]  class_map;
    logic [2:0]  default_pcp;
    logic [11:0] default_vid;
  } port_config_t;

  // GATE ENTRY
  typedef struct packed {
    logic                          scheduled_open;
    logic                          best_effort_open;
    logic [GATE_INTERVAL_BITS-1:0] interval;
  } gate_entry_t;

  // COUNTER EVENTS
  typedef enum int {
    COUNT_FRAMES_IN   = 0,
    COUNT_ERRORS_IN   = 1,
    COUNT_DROPS       = 2,
    COUNT_CUT_THROUGH = 3,
    COUNT_STORED      = 4,
    COUNT_STOMPS      = 5,
    COUNT_DISCARDS    = 6,
    COUNT_RULE_BREAKS = 7
  } counter_t;

  localparam int COUNTERS = 8;

endpackage
