#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-16s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-16s %5d s\n' "$name" $((SECONDS - start))
    tail -25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# SIGN-OFF RUNS
# The release configuration must end SIGNOFF PASS. The density configuration runs the kit's density rules on the same
# final DEF and filled GDS; its one pending row is TM2.c, the chip's TopMetal2 rule, so it ends SIGNOFF OPEN and is
# never counted as passed. The command exits 0 on an open verdict too, so each step reads the verdict line itself.
opened=0
openings=()
verdict_line() {
  grep '^SIGNOFF' "$logs/$1.txt" 2>/dev/null | tail -1 || true
}
release_run() {
  signoff run signoff/swf_1_5.toml ${SIGNOFF_ARGS:-} | tee "$logs/release.txt"
  grep -q '^SIGNOFF PASS' "$logs/release.txt"
}
density_step() {
  local start=$SECONDS
  signoff run signoff/swf_1_5_density.toml ${SIGNOFF_ARGS:-} > "$logs/density.txt" 2>&1
  if grep -q '^SIGNOFF OPEN' "$logs/density.txt"; then
    opened=$((opened + 1))
    openings+=("signoff-density")
    printf 'OPEN %-16s %5d s\n' signoff-density $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("signoff-density")
    printf 'FAIL %-16s %5d s\n' signoff-density $((SECONDS - start))
    tail -25 "$logs/density.txt" | sed 's/^/    /'
  fi
}

# LAYOUT
# Release 1.5 to its final filled GDS, each stage rebuilt where its inputs changed, and release 1.4 from its
# release commit, whose final DEF is the start of the frozen check.
step layout make gds layout-picture
step release-1.4 make release RELEASE=1.4
step signoff release_run
density_step

# OWN CHECKS
step scan-shift make scan-shift-final
step xcheck make xcheck xcheck-final
step clock-report make clock-report
step stop-restart make stop-restart
step stop-restart-6.667 make stop-restart STOP_RESTART_PERIOD_NS=6.667
step sync-stages make check-sync-stages
step stale-word make stale-word stale-word-skew stale-word-skew-netlist
step stale-word-6.667 make stale-word-skew stale-word-skew-netlist STALE_WORD_PERIOD_NS=6.667
step tx-drop make tx-drop tx-drop-netlist
step tx-drop-6.667 make tx-drop tx-drop-netlist TX_DROP_PERIOD_NS=6.667
step rtl-proof-1.4 make rtl-proof-1.4

# 150 MHZ GRADE
# The function checks with the testbench at 6.667 ns must pass. The timing run is a study of the same layout: its
# verdict is not read, and the study's own script must read the run whole.
step function-150 signoff run signoff/swf_150.toml --only function --out build/signoff/swf_150-function
study_run() {
  signoff run signoff/swf_150.toml --only timing --out build/signoff/swf_150-study
  make study-150
}
step study-150 study_run

summary="make signoff: $passed passed, $failed failed, $opened open"
if [ "$failed" -ne 0 ]; then
  summary="$summary (failed: ${failures[*]})"
fi
if [ "$opened" -ne 0 ]; then
  summary="$summary (open: ${openings[*]})"
fi
echo "$summary"
echo "release: $(verdict_line release || true)"
echo "density: $(verdict_line density || true)"
[ "$failed" -eq 0 ]
