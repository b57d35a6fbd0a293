#!/usr/bin/env bash
# Usage: scripts/fifo_timing.sh [RTL_FOLDER] [OUTPUT_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/checks/fifo_timing}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${BUILD_JOBS:-2}
runs=(fifo workload)
mkdir -p "$out"

# SOURCES
# The bench is the one that design.json names, unless BENCH_FILES gives
# another. The monitor binds itself into every dac_fifo.
sources=("$rtl/lemhi_pkg.sv")
for file in "$rtl"/*.sv; do
  if [ "$file" != "$rtl/lemhi_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$rtl"/models/*.v)
sources+=("$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [ -n "${BENCH_FILES:-}" ]; then
  read -r -a bench <<< "$BENCH_FILES"
else
  read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/lemhi_dpd.json"))["bench"]["files"]))')"
fi
sources+=("${bench[@]}")
sources+=(tests/fifo_timing_monitor.sv)

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "fifo_timing: missing source $file"
    exit 1
  fi
done

# BUILD
started=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module lemhi_tb -Mdir "$out/obj" -j "$jobs" --build-jobs "$jobs" \
  "${sources[@]}" > "$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -n 20
  echo "fifo_timing: verilator failed"
  exit 1
fi

# SIMULATE
# The bench's own verdict is printed but judged by the bench check. This one
# needs a passing monitor in each of the four FIFOs, each with reads and
# rewrites to judge.
failed=0
for run in "${runs[@]}"; do
  log="$out/$run.log"
  "$out/obj/Vlemhi_tb" +test="$run" +period_ns=0.8888 > "$log" 2>&1 || true
  grep '^FIFO TIMING' "$log" | sort -u | head -n 12 || true
  echo "fifo_timing: $run: $(grep -h '^BENCH' "$log" | tail -n 1)"
  passes=$(grep -c '^FIFO TIMING PASS .*: [1-9][0-9]* reads, [1-9][0-9]* rewrites' "$log" || true)
  if grep -q '^FIFO TIMING FAIL' "$log" || [ "$passes" -ne 4 ]; then
    echo "fifo_timing: FAIL $run, $passes of 4 FIFOs passed"
    failed=1
  fi
  # The workload's uplink slots idle every branch, so each FIFO's idle gate
  # must have closed there at least once for the gate check to count.
  if [ "$run" = workload ]; then
    closing=$(grep -c '^FIFO TIMING PASS .*, [1-9][0-9]* idle gate closures$' "$log" || true)
    if [ "$closing" -ne 4 ]; then
      echo "fifo_timing: FAIL $run, $closing of 4 idle gates seen closing"
      failed=1
    fi
  fi
done

echo "fifo_timing: $((SECONDS - started)) s, logs in $out"
if [ "$failed" -ne 0 ]; then
  echo "FIFO TIMING FAIL"
  exit 1
fi
echo "FIFO TIMING PASS"
