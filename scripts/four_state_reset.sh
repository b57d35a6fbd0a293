#!/usr/bin/env bash
# Usage: scripts/four_state_reset.sh [RTL_FOLDER] [OUTPUT_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/checks/four_state}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# SOURCES
# The package comes first. The only kit cell in the RTL is the clock gate's
# ICG, whose model sits in the sequential cell file.
sources=("$rtl/lemhi_pkg.sv")
for file in "$rtl"/*.sv; do
  if [ "$file" != "$rtl/lemhi_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$rtl"/models/*.v)
sources+=("$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
sources+=(tests/four_state_tb.sv)

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "four_state: missing source $file"
    exit 1
  fi
done

# COMPILE
if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" "${sources[@]}" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "four_state: iverilog failed"
  exit 1
fi

# SIMULATE
started=$SECONDS
vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1 || true
grep '^four_state\|^FOUR-STATE' "$out/simulation.log" || true
echo "four_state: $((SECONDS - started)) s of simulation, log in $out/simulation.log"
grep -qx 'FOUR-STATE PASS' "$out/simulation.log"
