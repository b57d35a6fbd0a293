#!/usr/bin/env bash
# Builds both levels to GDS from the committed sources, runs signoff on each
# and the project's own checks, goes on after a failure and ends with the count.
#
# Steps that do not depend on each other run side by side: the top is
# synthesised and placed against the placed partition's views while the
# partition routes, the partition's signoff run goes with the top's routing,
# and the top's signoff run goes with the own checks that read only the
# final databases. NUM_CORES (default 8) sets the threads of every layout
# stage; each signoff run takes four jobs.
set -uo pipefail
cd "$(dirname "$0")/.."

status_dir=build/signoff/status
mkdir -p build/signoff
rm -rf "$status_dir"
mkdir -p "$status_dir"

# A signoff run exits 0 for SIGNOFF OPEN and PARTIAL too, so its step passes
# only on a SIGNOFF PASS line.
signed_off() {
  "$@" && tail -n 1 "build/signoff/$name.log" | grep -q '^SIGNOFF PASS'
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name started at $(date -u +%H:%M:%S)"
  if [ "$1" = signoff ]; then
    set -- signed_off "$@"
  fi
  if "$@" > "build/signoff/$name.log" 2>&1; then
    echo pass > "$status_dir/$name"
    echo "pass $name ($((SECONDS - started)) s)"
  else
    echo FAIL > "$status_dir/$name"
    echo "FAIL $name ($((SECONDS - started)) s)"
  fi
  tail -n 15 "build/signoff/$name.log"
}

own_checks() {
  step scan_shift make scan-shift
  step flat_timing make flat-timing
  step clock_plan make clock-plan
  step power_ratio make power-ratio
  step slvt_share make slvt-share
  step utilization make utilization
  step four_state make four-state
  step latency make latency
  step handoff make handoff
  step handoff_compare make handoff-compare
}

# LAYOUT
step branch_layout_top_place make -j 2 branch-final branch-views top-place
if [ "$(cat "$status_dir/branch_layout_top_place")" = pass ]; then
  step top_layout make top-final &
  step signoff_branch signoff run signoff/dpd_branch.toml -j 4 --out build/signoff/dpd_branch &
  wait
else
  # The top's make builds what is left of the partition first, so the
  # partition's signoff run waits for it rather than read a partial build.
  step top_layout make top-final
  step signoff_branch signoff run signoff/dpd_branch.toml -j 4 --out build/signoff/dpd_branch
fi

# SIGN-OFF AND OWN CHECKS
step signoff_top signoff run signoff/lemhi_dpd.toml -j 4 --out build/signoff/lemhi_dpd &
own_checks &
wait
# The IR split reads both signoff runs, with the top's figures from the
# analysis that spreads each partition's current over its straps.
step ir_top_spread make ir-top-spread
step ir_split make ir-split-spread

passed=$(grep -lx pass "$status_dir"/* | wc -l)
failures=$(grep -lx FAIL "$status_dir"/* | xargs -r -n1 basename | tr '\n' ' ')
failed=$(grep -lx FAIL "$status_dir"/* | wc -l)
echo "failed steps: ${failures:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
