#!/bin/sh
set -eu
netlist=$1
work=$2
stages=$3
shift 3

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
threads=$THREADS

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp -r "$stages" "$work/in/stages"

# The RTL ties the scan outputs low and the stitched netlist drives them, so both lose them.
gatesyn ref --top swf_top --lib "$cells" --lib "$sram" --remove-port scan_out --threads "$threads" \
  --findings "$work/out/ref_findings.txt" -o "$work/in/ref.v" "$@"
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module swf_top")
preamble, text = text[:start], text[start:]
head, rest = text.split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
rest = re.sub(r"^(\s*)output(\s+\[7:0\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(preamble + head + ");" + rest)
EDIT

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'swf_top'
verilog_design2_top: 'swf_top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_cfg, rx_clk0, rx_clk1, rx_clk2, tx_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB

# Only exit 0 is a proof. A difference exits 1 and an open answer 2, and both fail the target.
cd "$work"
eqcheck --config job.yaml
