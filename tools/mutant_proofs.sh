#!/bin/sh
set -eu
work=$1
unit=$2
golden=$3
mode=$4
patch=$(realpath "$5")
shift 5

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${THREADS:-4}

case $unit in
  swf_top)        clocks="clk_core, clk_cfg, rx_clk0, rx_clk1, rx_clk2, tx_clk" ;;
  swf_reset_ctrl) clocks="clk_core, cfg_clock" ;;
  *)              echo "no clock list for $unit"; exit 5 ;;
esac

# A register that the mutant changes keeps its name in the gates, so against the design's gates the search takes the
# two for a pair and gives up. The reference numbers its registers and the search goes by behaviour there, but on
# the whole block it only finishes against the gates. So the golden is the reference (text) where the mutant
# changes a register, and the gates where it changes logic alone.
case $golden in
  text)  golden_file=design.ref.v; golden_cells="coarse_cells: true" ;;
  gates) golden_file=design.gates.v; golden_cells="" ;;
  *)     echo "the golden is text or gates, not $golden"; exit 5 ;;
esac

# In the RTL scan_en only opens the clock gates, and every register behind a gate without an enable of its own then
# loads at each edge. The interface gives scan_en 0 in every mode but shift, where the stitched flops take the chain
# instead, so a mutant that such a load alone reveals is proved with scan_en held at 0 (func).
case $mode in
  any)  held="" ;;
  func) held="constants: {scan_en: 0}" ;;
  *)    echo "the mode is any or func, not $mode"; exit 5 ;;
esac

# RTL COPIES
# Both texts come from one snapshot, so that an edit of rtl/ during the run cannot part them.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/design" "$work/mutant" "$work/text" "$work/design_gates" "$work/mutant_gates" "$work/claim"
mkdir -p "$work/design/rtl" "$work/text"
files=""
for file in "$@"; do
  cp "$file" "$work/design/rtl/"
  files="$files rtl/$(basename "$file")"
done
cp -r "$work/design" "$work/mutant"
patch -p1 --batch --forward --no-backup-if-mismatch -d "$work/mutant" < "$patch" \
  || { echo "$patch does not apply to this RTL"; exit 5; }

# REFERENCES AND GATES
# The gates are the synthesizer's reading of each text before any optimization.
for side in design mutant; do
  (cd "$work/$side" && \
   gatesyn ref --top "$unit" --lib "$cells" --lib "$sram" --threads "$threads" \
     --findings "$work/text/${side}_findings.txt" -o "$work/text/$side.ref.v" $files && \
   gatesyn -e "read_liberty $cells $sram" "read_rtl -top $unit$files" \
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
  cp "$work/text/design.ref.v.boxes" "$work/$name/in/boxes"
  cat > "$work/$name/job.yaml"
  cat >> "$work/$name/job.yaml" <<JOB
input_paths:
  - ['in/$first', 'in/boxes']
  - ['in/$second', 'in/boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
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
  grep 'Verdict:' "$work/$name/out/run.txt" | sed 's/^.*\] //'
  return $status
}

# GATES AGAINST THEIR TEXT
for side in design mutant; do
  job ${side}_gates $side.ref.v $side.gates.v <<JOB || exit 5
mode: replace
coarse_cells: true
budget_wall_s: 600
JOB
done

# MUTANT AGAINST DESIGN
# Both start from one reset with scan_mode low, without which the reset synchronizers do not act. Registers are free
# because the mutant may change one that no port shows.
job claim $golden_file mutant.gates.v <<JOB
mode: reset
registers: free
reset: {rst_core_n: 0, rst_cfg_n: 0, scan_mode: 0}
reset_cycles: 2
$golden_cells
$held
budget_wall_s: 1200
JOB
