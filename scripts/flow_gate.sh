#!/usr/bin/env bash
# Runs flow_gate.tcl and fails on any of its errors or on a warning that a
# constraint matched nothing or an endpoint is unconstrained.
set -uo pipefail
log=$1
shift

if ! openroad -no_init -no_splash -exit scripts/flow_gate.tcl > "$log" 2>&1; then
  grep -E "ERROR|Error|error" "$log" | tail -5
  echo "flow_gate: openroad stopped"
  exit 1
fi
if ! grep -q "flow_gate: database checks done" "$log"; then
  echo "flow_gate: the checks did not finish"
  exit 1
fi

findings=$(grep -E "\[WARNING STA-03(6[0-9]|5[0-9])\]|not found|unconstrained endpoint|Warning: There (is|are)" "$log")
if [ -n "$findings" ]; then
  echo "$findings" | head -20
  echo "flow_gate: $(echo "$findings" | wc -l) findings"
  exit 1
fi
echo "flow_gate: no unmatched constraint, no unconstrained endpoint, legal macros, supplies connected"
