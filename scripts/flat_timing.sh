#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh OUTPUT_FOLDER
# TOP_NETLIST, TOP_SPEF, BRANCH_NETLIST and BRANCH_SPEF replace the routed
# results of either level, TOP_SDC the top's SDC of every mode. FLAT_MODES and
# FLAT_CORNERS narrow the sessions, FLAT_JOBS sessions run at once with
# FLAT_THREADS threads each, and CLOCK_PLAN=1 adds the clock figures.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TOP_NETLIST=${TOP_NETLIST:-build/top/final.v}
export TOP_SPEF=${TOP_SPEF:-build/top/final.spef}
export BRANCH_NETLIST=${BRANCH_NETLIST:-build/branch/final.v}
export BRANCH_SPEF=${BRANCH_SPEF:-build/branch/final.spef}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF TT}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
mkdir -p "$out"
started=$SECONDS

fail() {
  echo "flat_timing: FAIL $*"
  exit 1
}

for file in "$TOP_NETLIST" "$TOP_SPEF" "$BRANCH_NETLIST" "$BRANCH_SPEF" ${TOP_SDC:+"$TOP_SDC"}; do
  [ -f "$file" ] || fail "missing $file"
done

# SESSIONS
# One sta session for each mode and corner, since a session with several
# corners mixes them in generated clocks and in the SDC's mean arrivals.
session() {
  local name=$1_$2
  if MODE=$1 CORNER=$2 OUT=$out/$name sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$out/$name.log" 2>&1; then
    echo 0 > "$out/$name.status"
  else
    echo $? > "$out/$name.status"
  fi
}

for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    rm -f "$out/${mode}_$corner.log" "$out/${mode}_$corner.status"
    session "$mode" "$corner" &
  done
done
wait

# VERDICT
failed=0
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    log=$out/$name.log
    grep '^flat_timing:' "$log" | grep -v ' at [0-9]* s$' || true
    grep '^clock_plan:' "$log" || true
    if [ "$(cat "$out/$name.status" 2>/dev/null)" != 0 ] || ! grep -q "^flat_timing: $mode $corner, done$" "$log"; then
      echo "flat_timing: FAIL $mode $corner, the session stopped, see $log"
      failed=1
    elif grep -q '^Error' "$log"; then
      echo "flat_timing: FAIL $mode $corner, sta reported an error, see $log"
      failed=1
    elif grep -q '^flat_timing: FAIL' "$log"; then
      failed=1
    fi
  done
done
echo "flat_timing: $((SECONDS - started)) s, logs and reports in $out"
[ "$failed" -eq 0 ] || exit 1
echo "flat_timing: PASS"
