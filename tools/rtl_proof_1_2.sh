#!/bin/sh
set -eu
work=$1
base=$2
shift 2

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${THREADS:-4}
clocks="clk_core, clk_cfg, rx_clk0, rx_clk1, rx_clk2, tx_clk"
netlist="python3 $(dirname "$0")/rtl_proof_netlist.py"

# RTL COPIES
# The base RTL comes from git at the given commit and the design RTL is a snapshot of the given files, so that an
# edit of rtl/ during the run cannot touch either side.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/base" "$work/design" "$work/text" "$work/base_gates" "$work/design_gates" "$work/claim" "$work/reset"
mkdir -p "$work/base" "$work/design/rtl" "$work/text"
git archive "$base" rtl | tar -x -C "$work/base" || { echo "no rtl/ at commit $base"; exit 5; }
cp "$@" "$work/design/rtl/"

sources() {
  (cd "$1" && ls rtl/swf_pkg.sv && ls rtl/swf_*.sv | grep -v '^rtl/swf_pkg.sv$')
}

# TRANSMIT SLICE
# The instances of swf_top that the transmit buffers touch, wired as in swf_top, with every other signal that
# reaches them from swf_top as an input. The 1.3 change lies wholly inside it.
cat > "$work/text/swf_tx_slice.sv" <<'RTL'
// Reset controller, transmit clock stop and the three line transmit ports, wired as in swf_top.
module swf_tx_slice
  import swf_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      cfg_clock,
  input  logic                      tx_clk,
  input  logic                      rst_core_n,
  input  logic                      rst_cfg_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic                      cycle_start,
  input  logic [3:0]                clock_lost,
  input  logic [3:0]                port_reset_bits,
  input  logic                      tx_stop,
  input  logic                      line_busy,
  input  logic [2:0]                tx_write,
  input  logic [2:0][WORD_BITS-1:0] tx_word,
  output logic                      core_rst_n,
  output logic                      core_in_reset,
  output logic                      cfg_rst_n,
  output logic [3:0]                port_reset,
  output logic                      cycle_start_pulse,
  output logic                      tx_clock_free,
  output logic                      tx_stopped,
  output logic [2:0][3:0]           tx_level,
  output logic [2:0][7:0]           tx_data,
  output logic [2:0]                tx_valid,
  output logic [2:0]                tx_start,
  output logic [2:0]                tx_end,
  output logic [2:0]                tx_error,
  output logic [2:0]                tx_port_down,
  output logic [2:0]                underrun
);

  logic       tx_clock;
  logic [2:0] tx_idle;

  swf_clock_mux u_tx_clock_mux (
    .clock_functional (tx_clk),
    .clock_test       (clk_core),
    .select_test      (scan_mode),
    .clock_out        (tx_clock_free)
  );

  swf_reset_ctrl u_reset_ctrl (
    .clk_core          (clk_core),
    .cfg_clock         (cfg_clock),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .scan_mode         (scan_mode),
    .cycle_start       (cycle_start),
    .clock_lost        (clock_lost),
    .port_reset_bits   (port_reset_bits),
    .core_rst_n        (core_rst_n),
    .core_in_reset     (core_in_reset),
    .cfg_rst_n         (cfg_rst_n),
    .port_reset        (port_reset),
    .cycle_start_pulse (cycle_start_pulse)
  );

  swf_tx_clock_ctrl u_tx_clock_ctrl (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .tx_clock_free (tx_clock_free),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .port_reset    (port_reset[3]),
    .stop_request  (tx_stop),
    .line_busy     (line_busy),
    .tx_idle       (tx_idle),
    .tx_clock      (tx_clock),
    .tx_stopped    (tx_stopped)
  );

  for (genvar n = 0; n < 3; n++) begin : g_tx_port
    swf_tx_port #(.PORT(n)) u_tx_port (
      .clk_core      (clk_core),
      .core_rst_n    (core_rst_n),
      .port_reset    (port_reset[3]),
      .scan_mode     (scan_mode),
      .tx_write      (tx_write[n]),
      .tx_word       (tx_word[n]),
      .tx_level      (tx_level[n]),
      .tx_clock      (tx_clock),
      .tx_clock_free (tx_clock_free),
      .tx_data       (tx_data[n]),
      .tx_valid      (tx_valid[n]),
      .tx_start      (tx_start[n]),
      .tx_end        (tx_end[n]),
      .tx_error      (tx_error[n]),
      .tx_idle       (tx_idle[n]),
      .port_down     (tx_port_down[n]),
      .underrun      (underrun[n])
    );
  end

endmodule
RTL

# ONE TRANSMIT PORT
# Port 0 with the reset controller that drives its resets and a copy of the transmit clock gate, whose enable is an
# input. The clock stop that makes the enable stays outside, and so do the other ports. The port needs the real
# reset controller because a core reset without its port reset request would hold the pointer where 1.2 clears it.
cat > "$work/text/swf_tx_port_unit.sv" <<'RTL'
// One line transmit port with its reset controller and transmit clock gate.
module swf_tx_port_unit
  import swf_pkg::*;
(
  input  logic        clk_core,
  input  logic        tx_clk,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        tx_clock_lost,
  input  logic        tx_reset_bit,
  input  logic        tx_clock_enable,   // ~clock_stopped of the clock stop
  input  logic        tx_write,
  input  word_t       tx_word,
  output logic [3:0]  tx_level,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  output logic        tx_start,
  output logic        tx_end,
  output logic        tx_error,
  output logic        tx_idle,
  output logic        port_down,
  output logic        underrun
);

  logic       tx_clock_free;
  logic       tx_clock;
  logic       core_rst_n;
  logic [3:0] port_reset;
  logic       unused_in_reset;
  logic       unused_cfg_rst_n;
  logic       unused_cycle_start;

  swf_clock_mux u_tx_clock_mux (
    .clock_functional (tx_clk),
    .clock_test       (clk_core),
    .select_test      (scan_mode),
    .clock_out        (tx_clock_free)
  );

  // The configuration reset and the cycle start feed nothing here.
  swf_reset_ctrl u_reset_ctrl (
    .clk_core          (clk_core),
    .cfg_clock         (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_core_n),
    .scan_mode         (scan_mode),
    .cycle_start       (1'b0),
    .clock_lost        ({tx_clock_lost, 3'b000}),
    .port_reset_bits   ({tx_reset_bit, 3'b000}),
    .core_rst_n        (core_rst_n),
    .core_in_reset     (unused_in_reset),
    .cfg_rst_n         (unused_cfg_rst_n),
    .port_reset        (port_reset),
    .cycle_start_pulse (unused_cycle_start)
  );

  swf_clock_gate u_gate (
    .clock       (tx_clock_free),
    .enable      (tx_clock_enable),
    .test_enable (scan_en),
    .gated_clock (tx_clock)
  );

  swf_tx_port #(.PORT(0)) u_tx_port (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .port_reset    (port_reset[3]),
    .scan_mode     (scan_mode),
    .tx_write      (tx_write),
    .tx_word       (tx_word),
    .tx_level      (tx_level),
    .tx_clock      (tx_clock),
    .tx_clock_free (tx_clock_free),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_start      (tx_start),
    .tx_end        (tx_end),
    .tx_error      (tx_error),
    .tx_idle       (tx_idle),
    .port_down     (port_down),
    .underrun      (underrun)
  );

endmodule
RTL

# REFERENCES AND GATES
# Registers are kept apart in the gates, as in rtl_proof.sh, so that they pair by name.
for side in base design; do
  files=$(sources "$work/$side" | tr '\n' ' ')
  (cd "$work/$side" && \
   gatesyn ref --top swf_top --lib "$cells" --lib "$sram" --threads "$threads" \
     --findings "$work/text/${side}_findings.txt" -o "$work/text/$side.ref.v" $files && \
   gatesyn -e "read_liberty $cells $sram" "set_keep_registers" "read_rtl -top swf_top $files" \
     "synthesize -dump blast=$work/text/$side.gates.v -stop_after blast" && \
   gatesyn ref --top swf_tx_slice --lib "$cells" --threads "$threads" \
     -o "$work/text/$side.slice.ref.v" $files "$work/text/swf_tx_slice.sv" && \
   gatesyn -e "read_liberty $cells" "set_keep_registers" \
     "read_rtl -top swf_tx_slice $files $work/text/swf_tx_slice.sv" \
     "synthesize -dump blast=$work/text/$side.slice.gates.v -stop_after blast" && \
   gatesyn ref --top swf_tx_port_unit --lib "$cells" --threads "$threads" \
     -o "$work/text/$side.unit.ref.v" $files "$work/text/swf_tx_port_unit.sv" && \
   gatesyn -e "read_liberty $cells" "set_keep_registers" \
     "read_rtl -top swf_tx_port_unit $files $work/text/swf_tx_port_unit.sv" \
     "synthesize -dump blast=$work/text/$side.unit.gates.v -stop_after blast") > "$work/text/$side.log" 2>&1 \
  || { tail -20 "$work/text/$side.log"; exit 5; }
done

# CUT AND HELD GATES
# CUT lists the registers of the changed logic, CUT_BASE and CUT_DESIGN how many of them each side holds. Both
# sides get one input for every name, so that a register on one side alone becomes an input that the other leaves
# unread. The names hold brackets, so globbing is off while the list is split. HOLD_FAST names the clock whose
# rises the monitor bounds, or - for none.
for side in base design; do
  eval count=\${CUT_$(echo $side | tr a-z A-Z):?gives the number of registers cut from the $side}
  set -f
  $netlist cut "$work/text/$side.gates.v" "$work/text/$side.cut.v" "$count" ${CUT:?lists the registers to cut} \
    || exit 5
  set +f
  $netlist hold "$work/text/$side.gates.v" "$work/text/$side.held.v" clk_core rst_core_n "${HOLD_FAST:--}" "$sram" \
    || exit 5
  cp "$work/text/$side.ref.v.boxes" "$work/text/$side.cut.v.boxes"
  cp "$work/text/$side.ref.v.boxes" "$work/text/$side.held.v.boxes"
done

# SLICE WITH SHARED BUFFER WORDS
# The 24 stored words of the slice are cut in both sides like the registers above, and the enables of their clock
# gates become outputs. The data pins of the words are the slice's tx_word inputs in both sides, so equal enables
# keep equal words, and the slice claim is then one for the slice with its real words.
words=""
gates=""
for port in 0 1 2; do
  for word in 0 1 2 3 4 5 6 7; do
    buffer="g_tx_port[$port].u_tx_port.u_buffer.g_word[$word]"
    gates="$gates $buffer.u_word_gate.u_cell"
    for bit in $(seq 0 69); do
      words="$words $buffer.word[$bit]"
    done
  done
done
for side in base design; do
  set -f
  $netlist cut "$work/text/$side.slice.gates.v" "$work/text/$side.slice.words.v" 1680 $words || exit 5
  $netlist expose "$work/text/$side.slice.words.v" "$work/text/$side.slice.open.v" $gates || exit 5
  set +f
  $netlist hold "$work/text/$side.slice.open.v" "$work/text/$side.slice.held.v" clk_core rst_core_n \
    "${HOLD_FAST:--}" || exit 5
  $netlist ticks "$work/text/$side.slice.held.v" "$work/text/$side.slice.ticks.v" clk_core=tick_core \
    cfg_clock=tick_cfg tx_clk=tick_tx || exit 5
  cp "$work/text/$side.slice.ref.v.boxes" "$work/text/$side.slice.gates.v.boxes"
  cp "$work/text/$side.slice.ref.v.boxes" "$work/text/$side.slice.held.v.boxes"
  cp "$work/text/$side.slice.ref.v.boxes" "$work/text/$side.slice.ticks.v.boxes"
done

# ONE PORT ON ONE CLOCK
# The port's eight words are cut and their gate enables exposed as in the slice, and the unit is then held and put
# on one clock. The gate's tick is the tx_clk tick and tx_clock_enable, which the unit leaves free.
words=""
gates=""
for word in 0 1 2 3 4 5 6 7; do
  buffer="u_tx_port.u_buffer.g_word[$word]"
  gates="$gates $buffer.u_word_gate.u_cell"
  for bit in $(seq 0 69); do
    words="$words $buffer.word[$bit]"
  done
done
for side in base design; do
  set -f
  $netlist cut "$work/text/$side.unit.gates.v" "$work/text/$side.unit.words.v" 560 $words || exit 5
  $netlist expose "$work/text/$side.unit.words.v" "$work/text/$side.unit.open.v" $gates || exit 5
  set +f
  $netlist hold "$work/text/$side.unit.open.v" "$work/text/$side.unit.held.v" clk_core rst_core_n \
    "${HOLD_FAST:--}" || exit 5
  $netlist ticks "$work/text/$side.unit.held.v" "$work/text/$side.unit.ticks.v" clk_core=tick_core \
    tx_clk=tick_tx || exit 5
  cp "$work/text/$side.unit.ref.v.boxes" "$work/text/$side.unit.gates.v.boxes"
  cp "$work/text/$side.unit.ref.v.boxes" "$work/text/$side.unit.ticks.v.boxes"
done

# JOBS
# The checker refuses paths through links and inputs in its own folder, so each job runs in a real folder with its
# inputs one level down. The settings of a job come on standard input.
job() {
  name=$1
  first=$2
  second=$3
  top=${4:-swf_top}
  job_clocks=${5:-$clocks}
  mkdir -p "$work/$name/in" "$work/$name/out"
  cp "$work/text/$first" "$work/text/$second" "$work/$name/in/"
  cp "$work/text/${first%.v}.v.boxes" "$work/$name/in/first.boxes"
  cp "$work/text/${second%.v}.v.boxes" "$work/$name/in/second.boxes"
  cat > "$work/$name/job.yaml"
  cat >> "$work/$name/job.yaml" <<JOB
input_paths:
  - ['in/$first', 'in/first.boxes']
  - ['in/$second', 'in/second.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
golden_x: free
fine_cells: both
clock: [$job_clocks]
control_rule: off
threads: $threads
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB
  start=$(date +%s)
  status=0
  (cd "$work/$name" && eqcheck --config job.yaml) > "$work/$name/out/run.txt" 2>&1 || status=$?
  echo "$name: exit $status after $(( $(date +%s) - start )) s"
  grep -e 'Verdict:' -e 'Found difference' -e 'why:' "$work/$name/out/run.txt" | sed 's/^.*\] //'
  return $status
}

# GATES AGAINST THEIR TEXT
for side in base design; do
  cp "$work/text/$side.ref.v.boxes" "$work/text/$side.gates.v.boxes"
  job ${side}_gates $side.ref.v $side.gates.v <<JOB || exit 5
mode: replace
coarse_cells: true
budget_wall_s: 900
JOB
done

slice_clocks="clk_core, cfg_clock, tx_clk"
for side in base design; do
  job ${side}_slice_gates $side.slice.ref.v $side.slice.gates.v swf_tx_slice "$slice_clocks" <<JOB || exit 5
mode: replace
coarse_cells: true
budget_wall_s: 900
JOB
done

for side in base design; do
  job ${side}_unit_gates $side.unit.ref.v $side.unit.gates.v swf_tx_port_unit "clk_core, tx_clk" <<JOB || exit 5
mode: replace
coarse_cells: true
budget_wall_s: 900
JOB
done

claims=${CLAIMS:-claim port}
wanted() {
  case " $claims " in *" $1 "*) return 0 ;; esac
  echo "$1: not run"
  return 1
}

# REGISTER BY REGISTER WITH CUT POINTS
# Every register but the cut ones is paired by name, with all pins equal, and so is every output and macro pin.
# The cut registers' outputs are the same free inputs on both sides.
claim=0
if wanted claim; then
  job claim base.cut.v design.cut.v <<JOB || claim=$?
mode: strict
registers: paired
clock_gates: as_enables
constants: {scan_en: 0}
budget_wall_s: 600
JOB
fi

# WHOLE DESIGN FROM RESET, RESET PIN HELD HIGH
# Both sides carry the monitor of rtl_proof_netlist.py. Shift and test mode are held off, since test mode bypasses
# every reset synchronizer. The relation search gets all of the budget but 200 s, since by default it stopped at
# about a third of it.
reset=0
budget=${RESET_BUDGET:-1200}
if wanted reset; then
  export EQCHECK_SEARCH_S=$((budget - 200))
  job reset base.held.v design.held.v <<JOB || reset=$?
mode: reset
registers: free
race: hold
clock_gates: as_enables
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 2
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: $budget
JOB
fi

# TRANSMIT SLICE FROM RESET, RESET PIN HELD HIGH
# The same claim on the slice with its words cut. Outside the slice both designs are the same logic, which the
# register claim checks, so the slice's outputs equal from reset give the whole design's.
slice=0
budget=${SLICE_BUDGET:-1200}
if wanted slice; then
  export EQCHECK_SEARCH_S=$((budget - 200))
  job slice base.slice.held.v design.slice.held.v swf_tx_slice "$slice_clocks" <<JOB || slice=$?
mode: reset
registers: free
race: hold
clock_gates: as_enables
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 2
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: $budget
JOB
fi

# TRANSMIT SLICE ON ONE CLOCK
# The slice claim again, with the three clocks replaced by tick inputs of one clock.
ticks=0
budget=${SLICE_BUDGET:-1200}
if wanted ticks; then
  export EQCHECK_SEARCH_S=$((budget - 200))
  job ticks base.slice.ticks.v design.slice.ticks.v swf_tx_slice gclk <<JOB || ticks=$?
mode: reset
registers: free
race: hold
clock_gates: as_enables
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 2
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: $budget
JOB
fi

# ONE PORT FROM A FLUSHING RESET
# The reset holds rst_core_n low for eight frames in which both clocks tick and the gate is open, as the interface
# asks (eight clk_core cycles and at least four tx_clk edges, with the clock stop cleared by the port reset). The
# unreset request_stages and output stage are then flushed before the release in both designs.
port=0
budget=${PORT_BUDGET:-1800}
if wanted port; then
  export EQCHECK_SEARCH_S=$((budget - 200))
  job port base.unit.ticks.v design.unit.ticks.v swf_tx_port_unit gclk <<JOB || port=$?
mode: reset
registers: free
race: hold
clock_gates: as_enables
reset: {rst_core_n: 0, tick_core: 1, tick_tx: 1, tx_clock_enable: 1}
reset_cycles: 8
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: $budget
JOB
fi

# A difference (1) stands only where no claim is left open.
for status in $claim $reset $slice $ticks $port; do
  [ $status -le 1 ] || exit $status
done
[ $claim = 0 ] && [ $reset = 0 ] && [ $slice = 0 ] && [ $ticks = 0 ] && [ $port = 0 ] || exit 1
