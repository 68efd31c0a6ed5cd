#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-logs
mkdir -p "$logs"
passed=0
failed=0
opened=0
failures=()
openings=()
jobs=${SIGNOFF_JOBS:-4}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-20s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-20s %5d s\n' "$name" $((SECONDS - start))
    tail -25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# SIGN-OFF RUNS
# The command exits 0 on an open verdict too, so each run is judged by its verdict line. The density configuration's
# one pending row is TM2.c, the chip's TopMetal2 rule, so it ends SIGNOFF OPEN and is never counted as passed.
verdict_line() {
  grep '^SIGNOFF' "$logs/$1.log" 2>/dev/null | tail -1 || true
}

release_run() {
  signoff run "signoff/$1.toml" -j "$jobs" ${SIGNOFF_ARGS:-}
  grep -q "^SIGNOFF PASS $1:" "$logs/$1.log"
}

density_run() {
  local start=$SECONDS
  signoff run signoff/swf_1_6_density.toml -j "$jobs" ${SIGNOFF_ARGS:-} > "$logs/swf_1_6_density.log" 2>&1
  if grep -q '^SIGNOFF OPEN swf_1_6_density' "$logs/swf_1_6_density.log"; then
    opened=$((opened + 1))
    openings+=(swf_1_6_density)
    printf 'OPEN %-20s %5d s\n' swf_1_6_density $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=(swf_1_6_density)
    printf 'FAIL %-20s %5d s\n' swf_1_6_density $((SECONDS - start))
    tail -25 "$logs/swf_1_6_density.log" | sed 's/^/    /'
  fi
}

# LAYOUT
# One layout, closed at 6.667 ns, for both grades. Release 1.5 is built from its release commit, whose final DEF is
# the start of the frozen check.
step layout make gds layout-picture
step release-1.5 make release RELEASE=1.5

# BOTH GRADES
# A run records under its own name, so --record renews the rows of each configuration apart.
step swf_150 release_run swf_150
step swf_1_6 release_run swf_1_6
density_run

# OWN CHECKS
step scan-shift make scan-shift-final
step xcheck make xcheck xcheck-final
step clock-report make clock-report
step sync-stages make check-sync-stages
step rtl-proof-1.5 make rtl-proof-1.5
step rtl-proof-crossbar make rtl-proof-crossbar
step host-overrun make host-overrun host-overrun-smallest
step gate-rewrite make gate-rewrite gate-rewrite-landing
step fill-timing make fill-timing

for period in 6.667 7.5; do
  step stop-restart-$period make stop-restart STOP_RESTART_PERIOD_NS=$period
  step stale-word-$period make stale-word stale-word-skew stale-word-skew-netlist STALE_WORD_PERIOD_NS=$period
  step tx-drop-$period make tx-drop tx-drop-netlist TX_DROP_PERIOD_NS=$period
done

# HAND-OFF
step handoff make handoff
step handoff-fails make handoff-fails

summary="make signoff: $passed passed, $failed failed, $opened open"
if [ "$failed" -ne 0 ]; then
  summary="$summary (failed: ${failures[*]})"
fi
if [ "$opened" -ne 0 ]; then
  summary="$summary (open: ${openings[*]})"
fi
echo "$summary"
for name in swf_150 swf_1_6 swf_1_6_density; do
  echo "$name: $(verdict_line $name)"
done
[ "$failed" -eq 0 ]
