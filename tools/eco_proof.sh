#!/bin/sh
set -eu
work=$1
old=$2
new=$3

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${THREADS:-4}

for netlist in "$old" "$new"; do
  [ -f "$netlist" ] || { echo "no netlist $netlist"; exit 5; }
done

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# CUT DATA PINS
# CUT names the registers whose next state is left out. Their D pins are moved to one new input of the same name on
# both sides, so their clock, clear and scan pins and all that their outputs reach are still compared. The names
# hold brackets, so globbing is off.
set -f
python3 - "$old" "$work/in/old.v" "$new" "$work/in/new.v" ${CUT:-} <<'CUT' || exit 5
import re
import sys

old, old_copy, new, new_copy, *names = sys.argv[1:]
for side, source, target in (('old', old, old_copy), ('new', new, new_copy)):
    text = open(source).read()
    ports = []
    for name in names:
        port = 'cut_' + re.sub(r'\W+', '_', name.split('$')[0]).strip('_')
        instance = re.compile(r'^ \w+ ' + re.escape('\\' + name + ' ') + r' *\((.*?)\);\n', re.M | re.S)
        found = list(instance.finditer(text))
        if len(found) != 1:
            sys.exit(f'{side}: {len(found)} instances named {name}')
        pin = re.search(r'\.D\(([^()]*)\)', found[0].group(1))
        if not pin:
            sys.exit(f'{side}: {name} has no D pin')
        start = found[0].start(1) + pin.start(1)
        text = text[:start] + port + text[found[0].start(1) + pin.end(1):]
        ports.append(port)
        print(f'{side}: {name} D {pin.group(1).strip()} -> {port}')
    if ports:
        module = text.index('module swf_top (') + len('module swf_top (')
        header = text.index(');\n', module) + 3
        inputs = ''.join(f' input {port};\n' for port in ports)
        text = text[:module] + ''.join(f'{port},\n    ' for port in ports) + text[module:header] + inputs \
            + text[header:]
    open(target, 'w').write(text)
print(f'{len(names)} data pins cut on each side')
CUT
set +f

# CLAIM
# Both sides are netlists of one layout, so every register, latch and clock gate pairs by name and clock gates are
# compared as cells. HOLD lists name=value for the inputs held. With scan_en held low the scan data pins are not
# compared, and with it free they are, which compares the chains.
held=
for input in ${HOLD:-}; do
  held="${held:+$held, }${input%=*}: ${input#*=}"
done
[ -z "$held" ] || held="constants: {$held}"

cat > "$work/job.yaml" <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: 'swf_top'
verilog_design2_top: 'swf_top'
liberty_files: ['$cells', '$sram']
mode: strict
registers: paired
clock: [clk_core, clk_cfg, rx_clk0, rx_clk1, rx_clk2, tx_clk]
control_rule: off
$held
threads: $threads
budget_wall_s: ${ECO_PROOF_BUDGET:-600}
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB

# Only exit 0 is a proof. A difference exits 1 and an open answer 2.
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/out/run.txt" 2>&1 || status=$?
echo "$(basename "$work"): exit $status after $(( $(date +%s) - start )) s"
grep -e 'Verdict:' -e 'Found difference' -e 'why:' "$work/out/run.txt" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
python3 - "$work/out/report.json" <<'COUNT' 2>/dev/null || echo "compared: no report"
import json
import sys

report = json.load(open(sys.argv[1]))
counted = report['counted']
points = [design['compare_points']['collected'] for design in report['designs']]
stores = counted['stores']
print(f'compared: {counted["outputs_compared"]} outputs, {counted["box_pins_compared"]} macro pins, '
      f'{stores[0]} and {stores[1]} flops, latches and clock gates, {points[0]} and {points[1]} points')
COUNT
exit $status
