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

# SIGN-OFF RUN
# The command exits 0 on an open verdict too, so only its PASS line passes this step.
signoff_run() {
  signoff run signoff/swf_1_3.toml ${SIGNOFF_ARGS:-} || return 1
}
verdict() {
  signoff_run | tee "$logs/verdict.txt"
  grep -q '^SIGNOFF PASS' "$logs/verdict.txt"
}

# LAYOUT
# Release 1.3 to its final filled GDS, each stage rebuilt where its inputs changed, and release 1.2 from its
# release commit, whose final DEF is the start of the frozen check.
step layout make gds layout-picture
step release-1.2 make release RELEASE=1.2
step signoff verdict

# OWN CHECKS
step scan-shift make scan-shift-final
step xcheck make xcheck
step clock-report make clock-report
step stop-restart make stop-restart
step sync-stages make check-sync-stages
step stale-word make stale-word
step rtl-proof-1.2 make rtl-proof-1.2

summary="make signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  summary="$summary (${failures[*]})"
fi
echo "$summary; $(grep '^SIGNOFF' "$logs/verdict.txt" 2>/dev/null | tail -1 || echo 'no sign-off verdict')"
[ "$failed" -eq 0 ]
