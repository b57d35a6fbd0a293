#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh ODB OUTPUT_FOLDER 'CLOCK INDEX ...' [BLACK_BOX ...]
# With PARTITION_RUN set to the output folder of a partition's own run, the
# partition netlist is linked and its chains count from that run's table.
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
out=$2
chains=$3
shift 3
black_boxes="$*"
mkdir -p "$out"

if [ ! -f "$odb" ]; then
  echo "scan_shift: missing database $odb"
  exit 1
fi

partition_netlist=()
partition_chains=""
if [ -n "${PARTITION_RUN:-}" ]; then
  partition_netlist=("$PARTITION_RUN/netlist.v")
  partition_chains=$PARTITION_RUN/chain_counts.txt
  if [ ! -f "$partition_netlist" ] || [ ! -f "$partition_chains" ]; then
    echo "scan_shift: no partition run in $PARTITION_RUN"
    exit 1
  fi
fi

# NETLIST AND CHAIN TABLE
started=$SECONDS
ODB=$odb OUT=$out SCAN_CHAINS=$chains BLACK_BOXES=$black_boxes PARTITION_CHAINS=$partition_chains \
  openroad -no_init -no_splash -exit -threads 4 scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || {
  cat "$out/netlist.log"
  echo "scan_shift: netlist export failed"
  exit 1
}
grep '^scan_netlist' "$out/netlist.log"

# CELL MODELS
# Verilator takes no UDP tables, so the cells come from the kit's Liberty
# through Yosys. That leaves out the ICG, whose function is a statetable, and
# its model is written in tests/clock_gate_cell.v.
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
script=""
for flavour in LVT RVT SLVT; do
  for group in AO OA SIMPLE; do
    script+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz; "
  done
  script+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz; "
  script+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null

# BUILD
# Four jobs, and uninitialised flops start at random values.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -j 4 --build-jobs 4 \
  tests/scan_shift_tb.sv "$out/netlist.v" "${partition_netlist[@]}" "$out/black_boxes.v" "$out/cells.v" \
  tests/clock_gate_cell.v rtl/models/*.v > "$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -n 20
  echo "scan_shift: verilator failed"
  exit 1
fi

# SHIFT
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/simulation.log" 2>&1 || true
grep '^scan_shift\|^SCAN-SHIFT' "$out/simulation.log" || true
echo "scan_shift: $((SECONDS - started)) s, log in $out/simulation.log"
grep -qx 'SCAN-SHIFT PASS' "$out/simulation.log"
