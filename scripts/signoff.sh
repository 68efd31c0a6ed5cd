#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-logs
mkdir -p "$logs"
: > "$logs/inputs.txt"
passed=0
failed=0
opened=0
failures=()
openings=()
jobs=${SIGNOFF_JOBS:-4}
layout=build/flow

# INPUTS OF EACH STEP
# A step reads the 1.10 layout or netlist. The step that builds release 1.9, whose layout is the start of the frozen
# check, works in its export folder, where the names of its make's dry run do not point, and logs no files. For every other step the files that its commands name are taken from make's dry run of
# its targets, and their md5 sums go into its log and into inputs.txt, which make signoff compares with the layout's
# files at the end.
reads_release_1_9="release-1.9"

# The layout's files are taken as built for the dry run, so that it shows the step's own commands alone.
built=$(for stage in 1_synth.v 13_final.v 13_final.def 13_final.odb 13_final.spef 13_final.gds 13_filled.gds \
          scan_chains.txt 8_detail_place.v 8_detail_place.def; do printf -- '-o %s/%s ' $layout $stage; done)

named_files() {
  make -n --no-print-directory $built "$@" 2>/dev/null \
    | grep -o 'build/[A-Za-z0-9_./-]*\(1_synth\.v\|13_final\.\(def\|v\|odb\|spef\)\|13_filled\.gds\)' | sort -u
}

log_inputs() {
  local name=$1
  shift
  local file
  for file in $(named_files "$@"); do
    if [ -f "$file" ]; then
      echo "$name reads $(md5sum "$file")" | tee -a "$logs/inputs.txt"
    else
      echo "$name reads $file, which does not exist" | tee -a "$logs/inputs.txt"
    fi
    case $file in
      $layout/*) ;;
      *) echo "FAIL $name reads $file, which is not the 1.10 layout's"; return 1 ;;
    esac
  done
}

# The files are logged after the step, so that a step that builds one logs what it built and the later steps read.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if { "$@" && if [ "$1" = make ] && [[ " $reads_release_1_9 " != *" $name "* ]]; then log_inputs "$name" "${@:2}"; fi; } \
       > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-22s %5d s\n' "$name" $((SECONDS - start))
    tail -25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# SIGN-OFF RUNS
# The command exits 0 on an open verdict too, so each run is judged by its verdict line. The density configuration's
# one pending row is TM2.c, the chip's TopMetal2 rule, so it ends SIGNOFF OPEN and is never counted as passed. The
# files that a run read are taken from its report, by their sha256 sums.
verdict_line() {
  grep '^SIGNOFF' "$logs/$1.log" 2>/dev/null | tail -1 || true
}

run_inputs() {
  python3 - "$1" <<'PYTHON' | tee -a "$logs/inputs.txt"
import hashlib, json, sys
name = sys.argv[1]
report = json.load(open(f"build/signoff/{name}/report.json"))
for path, digest in sorted(report["inputs"].items()):
    if path.startswith("build/") and ("13_final" in path or "13_filled" in path):
        now = hashlib.sha256(open(path, "rb").read()).hexdigest()
        state = "as built" if now == digest else "CHANGED SINCE"
        print(f"{name} read {path} sha256 {digest[:16]} ({state}, md5 {hashlib.md5(open(path, 'rb').read()).hexdigest()})")
PYTHON
}

release_run() {
  signoff run "signoff/$1.toml" -j "$jobs" ${SIGNOFF_ARGS:-}
  run_inputs "$1"
  grep -q "^SIGNOFF PASS $1:" "$logs/$1.log"
}

density_run() {
  local start=$SECONDS
  signoff run signoff/swf_1_10_density.toml -j "$jobs" ${SIGNOFF_ARGS:-} > "$logs/swf_1_10_density.log" 2>&1
  run_inputs swf_1_10_density >> "$logs/swf_1_10_density.log"
  if grep -q '^SIGNOFF OPEN swf_1_10_density' "$logs/swf_1_10_density.log"; then
    opened=$((opened + 1))
    openings+=(swf_1_10_density)
    printf 'OPEN %-22s %5d s\n' swf_1_10_density $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=(swf_1_10_density)
    printf 'FAIL %-22s %5d s\n' swf_1_10_density $((SECONDS - start))
    tail -25 "$logs/swf_1_10_density.log" | sed 's/^/    /'
  fi
}

# LAYOUT
# Release 1.9 is built at its release commit, for the frozen check's start. The 1.10 layout is built from rtl/ in
# build/flow with its fill, picture and clock report before sign-off.
step release-1.9 make release RELEASE=1.9
step layout make layout
step clock-report make clock-report

# BOTH GRADES
# A run records under its own name, so --record renews the rows of each configuration apart.
step swf_1_10_150 release_run swf_1_10_150
step swf_1_10 release_run swf_1_10
density_run

# OWN CHECKS
step scan-shift make scan-shift-final
step xcheck make xcheck xcheck-final
step sync-stages make check-sync-stages
step reset-crossings make check-reset-crossings check-reset-crossings-fails
step revision make revision revision-netlist revision-fails
step host-overrun make host-overrun host-overrun-smallest
step gate-rewrite make gate-rewrite gate-rewrite-landing
step host-broadcast make host-broadcast host-broadcast-fails
step host-pace-write make host-pace-write host-pace-write-fails
step core-reset-access make core-reset-access core-reset-access-fails
step stomp-count make stomp-count stomp-count-fails
step receive-cut make receive-cut receive-cut-fails
step control-reset make control-reset control-reset-fails
step response-clear make response-clear response-clear-fails
step mutant-proofs make mutant-proofs
step fill-timing make fill-timing

for period in 6.667 7.5; do
  step stop-restart-$period make stop-restart STOP_RESTART_PERIOD_NS=$period
  step stale-word-$period make stale-word stale-word-skew stale-word-skew-netlist STALE_WORD_PERIOD_NS=$period
  step tx-drop-$period make tx-drop tx-drop-netlist TX_DROP_PERIOD_NS=$period
done

# HAND-OFF
step handoff make handoff
step handoff-fails make handoff-fails

# ONE LAYOUT
# Every file of build/flow that a step read must still be the layout's own at the end.
step inputs python3 - "$logs/inputs.txt" <<'PYTHON'
import hashlib, re, sys
bad = 0
for line in open(sys.argv[1]):
    match = re.match(r"(\S+) reads ([0-9a-f]{32})  (build/flow/\S+)", line)
    if match:
        name, digest, path = match.groups()
        now = hashlib.md5(open(path, "rb").read()).hexdigest()
        if now != digest:
            print(f"FAIL {name} read {path} with md5 {digest}, and the layout's file now has {now}")
            bad += 1
    elif "CHANGED SINCE" in line or "does not exist" in line:
        print(f"FAIL {line.strip()}")
        bad += 1
files = sorted({re.search(r"build/flow/[A-Za-z0-9_./-]+", line).group(0) for line in open(sys.argv[1]) if "build/flow/" in line})
for path in files:
    print(f"{hashlib.md5(open(path, 'rb').read()).hexdigest()}  {path}")
print(f"{len(files)} files of the layout read, {bad} read with another content")
sys.exit(1 if bad else 0)
PYTHON

summary="make signoff: $passed passed, $failed failed, $opened open"
if [ "$failed" -ne 0 ]; then
  summary="$summary (failed: ${failures[*]})"
fi
if [ "$opened" -ne 0 ]; then
  summary="$summary (open: ${openings[*]})"
fi
echo "$summary"
for name in swf_1_10_150 swf_1_10 swf_1_10_density; do
  echo "$name: $(verdict_line $name)"
done
[ "$failed" -eq 0 ]
