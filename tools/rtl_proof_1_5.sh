#!/bin/sh
set -eu
work=$1
base=$2
shift 2

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${THREADS:-4}
netlist="python3 $(dirname "$0")/rtl_proof_netlist.py"

# RTL COPIES
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/base" "$work/design" "$work/text" "$work/base_gates" "$work/design_gates" "$work/${CLAIM:-claim}"
mkdir -p "$work/base" "$work/design/rtl" "$work/text"
git archive "$base" rtl | tar -x -C "$work/base" || { echo "no rtl/ at commit $base"; exit 5; }
cp "$@" "$work/design/rtl/"

# HELD NET
# EDIT_FILE and EDIT give a one-line sed edit of the design copy that ties a net inside the design, which no input
# of the checker can reach. The edit is not checked by the checker, so it must change exactly one line.
if [ -n "${EDIT_FILE:-}" ]; then
  edited=$work/design/rtl/$EDIT_FILE
  [ -f "$edited" ] || { echo "no $EDIT_FILE in the design"; exit 5; }
  sed "${EDIT:?gives the edit of $EDIT_FILE}" "$edited" > "$work/text/edited.sv"
  changed=$(diff "$edited" "$work/text/edited.sv" | grep -c '^<' || true)
  [ "$changed" = 1 ] || { echo "the edit changes $changed lines of $EDIT_FILE, not one"; exit 5; }
  diff "$edited" "$work/text/edited.sv" | grep '^>' | sed "s/^> */$EDIT_FILE held: /"
  mv "$work/text/edited.sv" "$edited"
fi

sources() {
  (cd "$1" && ls rtl/swf_pkg.sv && ls rtl/swf_*.sv | grep -v '^rtl/swf_pkg.sv$')
}

# REFERENCES AND GATES
# Registers are kept apart in the gates so that they pair by name.
for side in base design; do
  files=$(sources "$work/$side" | tr '\n' ' ')
  (cd "$work/$side" && \
   gatesyn ref --top swf_top --lib "$cells" --lib "$sram" --threads "$threads" \
     --findings "$work/text/${side}_findings.txt" -o "$work/text/$side.ref.v" $files && \
   gatesyn -e "read_liberty $cells $sram" "set_keep_registers" "read_rtl -top swf_top $files" \
     "synthesize -dump blast=$work/text/$side.gates.v -stop_after blast") > "$work/text/$side.log" 2>&1 \
  || { tail -20 "$work/text/$side.log"; exit 5; }
  cp "$work/text/$side.ref.v.boxes" "$work/text/$side.gates.v.boxes"
  echo "$side: $(grep -c '^  \\\$_DFF' "$work/text/$side.gates.v") flops"
done

# FLOPS OF ANOTHER KIND
# A flop that gained a clear ends in another cell suffix and takes the full name of its namesake in the base, as in
# the proof against 1.4. ALIGNED gives how many must.
awk -v report="$work/text/aligned.txt" '
  $1 ~ /^\\\$_DFF/ && $2 ~ /\$_DFF/ {
    stem = $2
    sub(/\$_DFF[A-Z0-9_]*$/, "", stem)
    if (NR == FNR) {
      base[stem] = $2
    } else if ((stem in base) && base[stem] != $2) {
      $0 = "  " $1 "  " base[stem] "  ("
      count++
    }
  }
  NR != FNR { print }
  END { print count + 0 > report }
' "$work/text/base.gates.v" "$work/text/design.gates.v" > "$work/text/design.paired.v"
aligned=$(cat "$work/text/aligned.txt")
echo "$aligned flops take the name of their namesake in the base"
[ "$aligned" = "${ALIGNED:-$aligned}" ] || { echo "$aligned flops take the name of their namesake, not $ALIGNED"; exit 5; }

# CUT POINTS
# CUT lists the registers of the changed logic, CUT_BASE and CUT_DESIGN how many of them each side holds. Both
# sides get one input for every name, so a register on one side alone becomes an input that the other leaves
# unread. With no CUT every register is paired.
for side in base design; do
  source=$work/text/$side.gates.v
  [ $side = base ] || source=$work/text/design.paired.v
  if [ -n "${CUT:-}" ]; then
    eval count=\${CUT_$(echo $side | tr a-z A-Z):?gives the number of registers cut from the $side}
    set -f
    $netlist cut "$source" "$work/text/$side.claim.v" "$count" $CUT || exit 5
    set +f
  else
    cp "$source" "$work/text/$side.claim.v"
  fi
  cp "$work/text/$side.ref.v.boxes" "$work/text/$side.claim.v.boxes"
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
  cp "$work/text/$first.boxes" "$work/$name/in/first.boxes"
  cp "$work/text/$second.boxes" "$work/$name/in/second.boxes"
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
clock: [clk_core, clk_cfg, rx_clk0, rx_clk1, rx_clk2, tx_clk]
control_rule: off
threads: $threads
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB
  start=$(date +%s)
  status=0
  (cd "$work/$name" && eqcheck --config job.yaml) > "$work/$name/out/run.txt" 2>&1 || status=$?
  echo "$name: exit $status after $(( $(date +%s) - start )) s"
  grep -e 'Verdict:' -e 'Found difference' -e 'why:' "$work/$name/out/run.txt" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
  return $status
}

# GATES AGAINST THEIR TEXT
for side in base design; do
  job ${side}_gates $side.ref.v $side.gates.v <<JOB || exit 5
mode: replace
coarse_cells: true
budget_wall_s: ${GATES_BUDGET:-300}
JOB
done

# REGISTER BY REGISTER
# Every register but the cut ones is paired by name with all pins equal, and so is every output and macro pin.
# CLAIM names the job.
# HOLD lists name=value for the inputs held besides scan_en, the inputs of cut registers included.
constants="scan_en: 0"
for input in ${HOLD:-}; do
  constants="$constants, ${input%=*}: ${input#*=}"
done

job "${CLAIM:-claim}" base.claim.v design.claim.v <<JOB
mode: strict
registers: paired
clock_gates: as_enables
constants: {$constants}
budget_wall_s: ${CLAIM_BUDGET:-300}
JOB
