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

# REFERENCES AND GATES
# Registers are kept apart in the gates, as in rtl_proof.sh, so that they pair by name.
for side in base design; do
  files=$(sources "$work/$side" | tr '\n' ' ')
  (cd "$work/$side" && \
   gatesyn ref --top swf_top --lib "$cells" --lib "$sram" --threads "$threads" \
     --findings "$work/text/${side}_findings.txt" -o "$work/text/$side.ref.v" $files && \
   gatesyn -e "read_liberty $cells $sram" "set_keep_registers" "read_rtl -top swf_top $files" \
     "synthesize -dump blast=$work/text/$side.gates.v -stop_after blast") > "$work/text/$side.log" 2>&1 \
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

# JOBS
# The checker refuses paths through links and inputs in its own folder, so each job runs in a real folder with its
# inputs one level down. The settings of a job come on standard input.
job() {
  name=$1
  first=$2
  second=$3
  mkdir -p "$work/$name/in" "$work/$name/out"
  cp "$work/text/$first" "$work/text/$second" "$work/$name/in/"
  cp "$work/text/${first%.v}.v.boxes" "$work/$name/in/first.boxes"
  cp "$work/text/${second%.v}.v.boxes" "$work/$name/in/second.boxes"
  cat > "$work/$name/job.yaml"
  cat >> "$work/$name/job.yaml" <<JOB
input_paths:
  - ['in/$first', 'in/first.boxes']
  - ['in/$second', 'in/second.boxes']
verilog_design1_top: 'swf_top'
verilog_design2_top: 'swf_top'
liberty_files: ['$cells', '$sram']
golden_x: free
fine_cells: both
clock: [$clocks]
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

claims=${CLAIMS:-claim reset}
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

# A difference (1) stands only where neither claim is left open.
for status in $claim $reset; do
  [ $status -le 1 ] || exit $status
done
[ $claim = 0 ] && [ $reset = 0 ] || exit 1
