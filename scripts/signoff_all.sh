#!/usr/bin/env bash
# Builds both levels to GDS from the committed sources, runs signoff on each
# and the project's own checks, goes on after a failure and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "build/signoff/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
  fi
  tail -n 15 "build/signoff/$name.log"
}

# LAYOUT
step branch_layout make branch-final branch-views
step top_layout make top-final

# SIGN-OFF
# Each run empties its own folder, and the IR split reads both.
step signoff_branch signoff run signoff/dpd_branch.toml -j 4 --out build/signoff/dpd_branch
step signoff_top signoff run signoff/lemhi_dpd.toml -j 4 --out build/signoff/lemhi_dpd

# OWN CHECKS
step scan_shift make scan-shift
step flat_timing make flat-timing
step clock_plan make clock-plan
step power_ratio make power-ratio
step slvt_share make slvt-share
step utilization make utilization
step ir_split make ir-split
step four_state make four-state
step latency make latency

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
