#!/usr/bin/env bash
# Usage: scripts/power_activity.sh OUTPUT_FOLDER
# Leaves fullload.saif, uplink.saif, the netlists and their parasitics in the
# folder, and activity.done once all of them are complete.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
top_odb=${TOP_ODB:-build/top/final.odb}
branch_odb=${BRANCH_ODB:-build/branch/final.odb}
mkdir -p "$out"
started=$SECONDS

fail() {
  echo "power_activity: FAIL $*"
  exit 1
}

rm -f "$out/activity.done" "$out"/*_physical.txt

# NETLISTS AND PARASITICS
# A final database comes with the netlist and the SPEF that the flow wrote
# beside it, and only their names are changed here. A placed database is
# exported, with placement parasitics.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
srams="$libraries/fakeram_256x128.lib $libraries/fakeram_256x64.lib $libraries/fakeregfile_128x64.lib"
level_netlist() {
  local name=$1 odb=$2 sdc=$3 macro_libs=$4
  [ -f "$odb" ] || fail "missing database $odb"
  if [ "$(basename "$odb")" = final.odb ]; then
    for file in "${odb%.odb}.v" "${odb%.odb}.spef"; do
      [ -f "$file" ] || fail "missing $file"
    done
    python3 scripts/power_names.py "${odb%.odb}.v" "${odb%.odb}.spef" \
      "$out/$name.v" "$out/$name.spef" "$out/${name}_physical.txt" > "$out/netlist_$name.log" 2>&1
  else
    ODB=$odb SDC=$sdc OUT=$out NAME=$name MACRO_LIBS=$macro_libs \
      openroad -no_init -no_splash -exit -threads 2 scripts/power_netlist.tcl > "$out/netlist_$name.log" 2>&1
  fi
}
level_netlist branch "$branch_odb" constraints/dpd_branch_func.sdc "" &
branch_job=$!
level_netlist top "$top_odb" constraints/lemhi_dpd_func.sdc "$srams build/branch/dpd_branch_TT.lib" &
top_job=$!
wait $branch_job || fail "partition netlist from $branch_odb, see $out/netlist_branch.log"
wait $top_job || fail "top netlist from $top_odb, see $out/netlist_top.log"
grep -h '^power_netlist\|^power_names' "$out/netlist_branch.log" "$out/netlist_top.log"

# CELL MODELS
# Verilator takes no UDP tables, so the cells come from the kit's Liberty
# through Yosys. That leaves out the ICG, whose model is written in
# tests/clock_gate_cell.v. Taps get empty modules.
script=""
for flavour in LVT RVT SLVT; do
  for group in AO OA SIMPLE; do
    script+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz; "
  done
  script+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz; "
  script+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null || fail "cell models"
sort -u "$out/branch_physical.txt" "$out/top_physical.txt" | while read -r cell; do
  printf 'module %s;\nendmodule\n' "$cell"
done > "$out/physical.v"

# WINDOWS
# The RTL run gives the windows, and the gate-level run must print the same
# figures, or its dumps would not cover the slots.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/lemhi_dpd.json'))['files']))")
bench="model/lemhi_model_pkg.sv tb/lemhi_tb.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/10fs --top-module lemhi_tb \
  -Mdir "$out/rtl_obj" -j 4 --build-jobs 4 -o rtl_sim $rtl tests/clock_gate_cell.v rtl/models/*.v $bench \
  > "$out/rtl_build.log" 2>&1 || fail "RTL build, see $out/rtl_build.log"
"$out/rtl_obj/rtl_sim" +test=workload +period_ns=0.8888 > "$out/rtl_workload.log" 2>&1 || true
grep -qx 'BENCH PASS' "$out/rtl_workload.log" && ! grep -q 'BENCH FAIL' "$out/rtl_workload.log" \
  || fail "the RTL workload run did not pass, see $out/rtl_workload.log"

figure() {
  sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$2"
}
for name in fullload_from_ns fullload_to_ns uplink_from_ns uplink_to_ns; do
  [ -n "$(figure $name "$out/rtl_workload.log")" ] || fail "the workload run printed no $name"
done
full_from=$(figure fullload_from_ns "$out/rtl_workload.log")
full_to=$(figure fullload_to_ns "$out/rtl_workload.log")
uplink_from=$(figure uplink_from_ns "$out/rtl_workload.log")
uplink_to=$(figure uplink_to_ns "$out/rtl_workload.log")
echo "power_activity: full load from $full_from to $full_to ns, uplink from $uplink_from to $uplink_to ns"

# GATE-LEVEL WORKLOAD
# Only the nets of the two netlists and the testbench are traced. Tracing
# every cell port as well gave 765 MB of C++, too much to compile, and the
# testbench stays on because its instance line decides whether dut is traced.
# Uninitialised flops start at random values, as in signoff's gate runs.
cat > "$out/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*/physical.v"
tracing_off -file "*/clock_gate_cell.v"
tracing_off -file "*/rtl/models/*"
tracing_off -file "*/lemhi_pkg.sv"
tracing_off -file "*/lemhi_model_pkg.sv"
EOF
verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN --timescale 1ns/10fs --top-module lemhi_tb -Mdir "$out/gate_obj" -j 4 --build-jobs 4 \
  -o gate_sim "$out/trace.vlt" rtl/lemhi_pkg.sv "$out/top.v" "$out/branch.v" "$out/physical.v" "$out/cells.v" \
  tests/clock_gate_cell.v rtl/models/*.v $bench "$PWD/tests/power_windows.cpp" \
  > "$out/gate_build.log" 2>&1 || fail "gate-level build, see $out/gate_build.log"
echo "power_activity: gate-level model built at $((SECONDS - started)) s"

rm -f "$out"/*.saif
windows="+window=$out/fullload_nets.saif,$full_from,$full_to +window=$out/uplink_nets.saif,$uplink_from,$uplink_to"
# shellcheck disable=SC2086
"$out/gate_obj/gate_sim" +test=workload +period_ns=0.8888 +verilator+rand+reset+2 +verilator+seed+7 $windows \
  > "$out/gate_workload.log" 2>&1 || fail "gate-level workload run, see $out/gate_workload.log"
grep -qx 'BENCH PASS' "$out/gate_workload.log" && ! grep -q 'BENCH FAIL' "$out/gate_workload.log" \
  || fail "the gate-level workload run did not pass, see $out/gate_workload.log"
grep '^FIGURE' "$out/rtl_workload.log" | grep '_ns ' > "$out/rtl_windows.txt"
grep '^FIGURE' "$out/gate_workload.log" | grep '_ns ' > "$out/gate_windows.txt"
cmp -s "$out/rtl_windows.txt" "$out/gate_windows.txt" || fail "the gate-level run moved the windows"
echo "power_activity: gate-level workload ran at $((SECONDS - started)) s"

# CELL PINS
for window in fullload uplink; do
  python3 scripts/power_saif_pins.py "$out/${window}_nets.saif" "$out/$window.saif" "$out/top.v" "$out/branch.v" \
    || fail "no pin activity for the $window window"
done
touch "$out/activity.done"
