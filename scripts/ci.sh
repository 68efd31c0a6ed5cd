#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci-logs
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci-logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL %-22s %5d s\n' "$name" $((SECONDS - start))
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# FUNCTION
step signoff-function signoff run signoff/swf_1_10.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step signoff-bench-150 signoff run signoff/swf_1_10_150.toml --only design,bench --out build/signoff-ci-150

# BENCH AT BOTH GRADES
step bench-7.5 make -f tb/bench.mk bench-short BENCH_DIR=build/ci-bench-7.5 BENCH_PERIOD_NS=7.5
step bench-6.667 make -f tb/bench.mk bench-short BENCH_DIR=build/ci-bench-6.667 BENCH_PERIOD_NS=6.667
step grade-design make check-grade-design
step bench-1.4-fails make -f tb/bench.mk bench-1.4-fails BENCH_DIR=build/ci-bench-1.4
step pace-rounding make -f tb/bench.mk bench-pace-rounding BENCH_DIR=build/ci-bench-pace
step pace-rounding-fails make -f tb/bench.mk bench-pace-rounding-fails BENCH_DIR=build/ci-bench-pace

# HOST OVERRUN AND GATE REWRITE
step host-overrun make host-overrun
step host-overrun-smallest make host-overrun-smallest
step host-overrun-fails make host-overrun-fails
step gate-rewrite make gate-rewrite
step gate-rewrite-fails make gate-rewrite-fails
step gate-rewrite-landing make gate-rewrite-landing
step gate-rewrite-landing-fails make gate-rewrite-landing-fails

# FLOW THROUGH PLACEMENT
step place make place
step check-floorplan make check-floorplan
step check-floorplan-fails make check-floorplan-fails
step equivalence make equivalence
step signoff-early make early
step signoff-early-150 make early SIGNOFF=signoff/swf_1_10_150.toml

# OWN CHECKS
step scan-shift make scan-shift
step scan-shift-fails make scan-shift-fails
step xcheck make xcheck xcheck-placed
step xcheck-fails make xcheck-fails
step stop-restart-rtl make stop-restart-rtl
step stop-restart-rtl-6.667 make stop-restart-rtl STOP_RESTART_PERIOD_NS=6.667
step stop-restart-fails make stop-restart-fails
step stale-word make stale-word
step stale-word-1.2 make stale-word-1.2
step stale-word-skew make stale-word-skew
step stale-word-skew-6.667 make stale-word-skew STALE_WORD_PERIOD_NS=6.667
step stale-word-skew-1.3 make stale-word-skew-1.3
step tx-drop make tx-drop
step tx-drop-6.667 make tx-drop TX_DROP_PERIOD_NS=6.667
step tx-drop-1.3 make tx-drop-1.3
step revision make revision
step rtl-1.7 make rtl-1.7
step rtl-1.9 make rtl-1.9
step bench-1.9-fails make bench-1.9-fails BENCH_DIR=build/ci-bench-handshake
step revision-fails make revision-fails
step host-broadcast make host-broadcast
step host-broadcast-fails make host-broadcast-fails
step host-pace-write make host-pace-write
step host-pace-write-fails make host-pace-write-fails
step core-reset-access make core-reset-access
step core-reset-access-fails make core-reset-access-fails
step stomp-count make stomp-count
step stomp-count-fails make stomp-count-fails
step receive-cut make receive-cut
step receive-cut-fails make receive-cut-fails
step rtl-1.8 make rtl-1.8
step control-reset make control-reset
step control-reset-fails make control-reset-fails
step xcheck-stopped-1.3 make xcheck-stopped-1.3
step sync-stages-synth make check-sync-stages-synth
step sync-stages-fails make check-sync-stages-fails
step reset-crossings-synth make check-reset-crossings-synth
step reset-crossings-fails make check-reset-crossings-fails

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
