#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/checks

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "build/checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
  fi
  tail -n 15 "build/checks/$name.log"
}

# SOURCES
step bench make bench
if [ "$failed" -eq 0 ]; then
  step mutants make mutants
  step faults make faults
else
  echo "FAIL mutants, faults: not run, because the bench failed"
  failed=$((failed + 2))
  failures+=(mutants faults)
fi

# FOUR-STATE RESET CHECK
step four_state make four-state
step four_state_fault make four-state-fault

# LATENCY TARGETS ON THE RTL
step latency make latency
step latency_fault make latency-fault

# PARTITION THROUGH GLOBAL PLACEMENT
step branch_gplace make branch-gplace
step flow_gate make flow-gate
step flow_gate_fault make flow-gate-fault
step check_floorplan make check-floorplan
step check_floorplan_fault make check-floorplan-fault

# EARLY SIGN-OFF OF BOTH LEVELS
step early make early

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
