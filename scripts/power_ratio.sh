#!/usr/bin/env bash
# Usage: scripts/power_ratio.sh OUTPUT_FOLDER [UPLINK_WINDOW]
# UPLINK_WINDOW is uplink, or fullload to take the uplink term over the
# full-load window. Activity in the folder is reused while it is newer than
# both databases.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
uplink_window=${2:-uplink}
top_odb=${TOP_ODB:-build/top/dplace.odb}
branch_odb=${BRANCH_ODB:-build/branch/dplace.odb}
limit_pct=15
annotated_min_pct=95
mkdir -p "$out"
started=$SECONDS

fail() {
  echo "power_ratio: FAIL $*"
  exit 1
}

case $uplink_window in
  uplink | fullload) ;;
  *) fail "unknown window $uplink_window" ;;
esac

# ACTIVITY
if [ -f "$out/activity.done" ] && [ "$out/activity.done" -nt "$top_odb" ] && [ "$out/activity.done" -nt "$branch_odb" ]; then
  echo "power_ratio: activity of $(date -r "$out/activity.done" '+%F %T') reused"
else
  TOP_ODB=$top_odb BRANCH_ODB=$branch_odb scripts/power_activity.sh "$out" || fail "no activity"
fi

# POWER
report() {
  OUT=$out WINDOW=$1 sta -no_init -no_splash -threads 2 -exit scripts/power_report.tcl > "$out/report_$1.log" 2>&1
}
if [ "$uplink_window" = fullload ]; then
  echo "power_ratio: the uplink term is taken over the full-load window"
fi
report fullload &
full_job=$!
if [ "$uplink_window" = uplink ]; then
  report uplink &
  uplink_job=$!
  wait $uplink_job || fail "power of the uplink window, see $out/report_uplink.log"
fi
wait $full_job || fail "power of the full-load window, see $out/report_fullload.log"

# RATIO
full_mw=$(sed -n 's/^power_report: fullload total .*standard cells \([0-9.]*\) mW$/\1/p' "$out/report_fullload.log")
full_pct=$(sed -n 's/^power_report: fullload annotated .*, \([0-9.]*\)%$/\1/p' "$out/report_fullload.log")
uplink_mw=$(sed -n "s/^power_report: $uplink_window total .*standard cells \([0-9.]*\) mW$/\1/p" "$out/report_$uplink_window.log")
uplink_pct=$(sed -n "s/^power_report: $uplink_window annotated .*, \([0-9.]*\)%$/\1/p" "$out/report_$uplink_window.log")
for number in "$full_mw" "$full_pct" "$uplink_mw" "$uplink_pct"; do
  [ -n "$number" ] || fail "a power report could not be read"
done
grep -h '^power_report' "$out/report_fullload.log" "$out/report_$uplink_window.log" | sort -u

echo "power_ratio: this is an estimate, from placed netlists with ideal clocks, placement parasitics and typical-only SRAM views, at TT"
ratio=$(python3 -c "print(f'{100.0 * $uplink_mw / $full_mw:.1f}')")
echo "power_ratio: full load $full_mw mW, uplink $uplink_mw mW, ratio $ratio% (limit $limit_pct%), $((SECONDS - started)) s"
python3 -c "import sys; sys.exit(0 if $full_pct >= $annotated_min_pct and $uplink_pct >= $annotated_min_pct else 1)" \
  || fail "annotated pins $full_pct% and $uplink_pct%, below $annotated_min_pct%"
python3 -c "import sys; sys.exit(0 if $ratio <= $limit_pct else 1)" || fail "ratio $ratio% above $limit_pct%"
echo "power_ratio: PASS"
