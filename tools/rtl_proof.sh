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

# RTL COPIES
# The base RTL comes from git at the given commit, and the design RTL is a snapshot of the given files, so that an
# edit of rtl/ during the run cannot touch either side.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/base" "$work/design" "$work/held" "$work/text" "$work/base_gates" "$work/design_gates" \
  "$work/held_gates" "$work/claim" "$work/reset"
mkdir -p "$work/base" "$work/design/rtl" "$work/held/rtl" "$work/text"
git archive "$base" rtl | tar -x -C "$work/base" || { echo "no rtl/ at commit $base"; exit 5; }
for file in "$@"; do
  cp "$file" "$work/design/rtl/"
  cp "$file" "$work/held/rtl/"
done

# The held copy shuts the reset window of the clock gates (HELD_FILE, edited by the sed script HELD_EDIT), so
# that each gate opens on its load condition alone. The edit must change exactly one line.
held_file=$work/held/rtl/${HELD_FILE:?names the file of the reset window}
sed "${HELD_EDIT:?gives the edit that shuts the reset window}" "$work/design/rtl/$HELD_FILE" > "$held_file"
changed=$(diff "$work/design/rtl/$HELD_FILE" "$held_file" | grep -c '^<' || true)
[ "$changed" = 1 ] || { echo "the held edit changes $changed lines of $HELD_FILE, not one"; exit 5; }

sources() {
  (cd "$1" && ls rtl/swf_pkg.sv && ls rtl/swf_*.sv | grep -v '^rtl/swf_pkg.sv$')
}

# REFERENCES AND GATES
# The gates are the synthesizer's reading of each text before any optimization. Registers that are equal from
# reset are kept apart there, since the reading otherwise keeps one of each such pair by a name that can differ
# between the releases (write_pointer[3] and write_gray[3] of a receive buffer), so that all 9,421 pair by name.
for side in base design held; do
  files=$(sources "$work/$side" | tr '\n' ' ')
  (cd "$work/$side" && \
   gatesyn ref --top swf_top --lib "$cells" --lib "$sram" --threads "$threads" \
     --findings "$work/text/${side}_findings.txt" -o "$work/text/$side.ref.v" $files && \
   gatesyn -e "read_liberty $cells $sram" "set_keep_registers" "read_rtl -top swf_top $files" \
     "synthesize -dump blast=$work/text/$side.gates.v -stop_after blast") > "$work/text/$side.log" 2>&1 \
  || { tail -20 "$work/text/$side.log"; exit 5; }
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
  cp "$work/text/${first%%.*}.ref.v.boxes" "$work/$name/in/first.boxes"
  cp "$work/text/${second%%.*}.ref.v.boxes" "$work/$name/in/second.boxes"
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
  grep -e 'Verdict:' -e 'Found difference' "$work/$name/out/run.txt" | sed 's/^.*\] //'
  return $status
}

# GATES AGAINST THEIR TEXT
for side in base design held; do
  job ${side}_gates $side.ref.v $side.gates.v <<JOB || exit 5
mode: replace
coarse_cells: true
budget_wall_s: 900
JOB
done

# HELD COPY AGAINST BASE
# Register by register, with every clock gate read as the enable of the registers behind it. Shift is held off,
# since a gate that scan_en opens clocks registers whose hold path the design no longer has. The claim compares
# the data pins while the clears are asserted too, where a register behind an open gate takes its data and the
# base register holds, so it is made on the held copy.
# CLAIMS names the claims to make, both by default. A claim left out counts as passed.
claims=${CLAIMS:-claim reset}
wanted() {
  case " $claims " in *" $1 "*) return 0 ;; esac
  echo "$1: not run"
  return 1
}

claim=0
if wanted claim; then
  job claim base.gates.v held.gates.v <<JOB || claim=$?
mode: reset
registers: paired
clock_gates: as_enables
reset: {rst_core_n: 0, rst_cfg_n: 0, scan_mode: 0}
reset_cycles: 2
constants: {scan_en: 0}
budget_wall_s: 1800
JOB
fi

# DESIGN AGAINST BASE
# The whole design with its reset window, from reset, at the outputs and the macro pins. An edge at the moment a
# clear ends is taken as settled (race: hold), since every clear of the core ends just after a clock edge.
reset=0
if wanted reset; then
  job reset base.gates.v design.gates.v <<JOB || reset=$?
mode: reset
registers: free
race: hold
clock_gates: as_enables
reset: {rst_core_n: 0, rst_cfg_n: 0, scan_mode: 0}
reset_cycles: 2
constants: {scan_en: 0}
budget_wall_s: 1800
JOB
fi

# A difference (1) stands only where neither claim is left open.
for status in $claim $reset; do
  [ $status -le 1 ] || exit $status
done
[ $claim = 0 ] && [ $reset = 0 ] || exit 1
