#!/usr/bin/env bash
# Usage: scripts/power_ratio.sh OUTPUT_FOLDER [UPLINK_WINDOW]
# UPLINK_WINDOW is uplink, or fullload to take the uplink term over the
# full-load window. TOP_ODB and BRANCH_ODB choose the databases. Activity in
# the folder is reused while it comes from the same files and is newer than
# all of them.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
uplink_window=${2:-uplink}
top_odb=${TOP_ODB:-build/top/final.odb}
branch_odb=${BRANCH_ODB:-build/branch/final.odb}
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

# DATABASES
# A final database is read with the netlist and the SPEF beside it.
inputs=()
used=()
for odb in "$top_odb" "$branch_odb"; do
  [ -f "$odb" ] || fail "missing database $odb"
  if [ "$(basename "$odb")" = final.odb ]; then
    for file in "${odb%.odb}.v" "${odb%.odb}.spef"; do
      [ -f "$file" ] || fail "missing $file"
    done
    inputs+=("$odb" "${odb%.odb}.v" "${odb%.odb}.spef")
    used+=("$odb, routed, with ${odb%.odb}.v and ${odb%.odb}.spef")
  else
    inputs+=("$odb")
    used+=("$odb, placed, with placement parasitics")
  fi
done
echo "power_ratio: top $top_odb, partition $branch_odb"
printf 'power_ratio: database %s\n' "${used[@]}" > "$out/databases.new"

# ACTIVITY
reuse=0
if [ -f "$out/activity.done" ] && cmp -s "$out/databases.new" "$out/databases.txt"; then
  reuse=1
  for file in "${inputs[@]}"; do
    [ "$out/activity.done" -nt "$file" ] || reuse=0
  done
fi
if [ $reuse = 1 ]; then
  echo "power_ratio: activity of $(date -r "$out/activity.done" '+%F %T') reused"
else
  rm -f "$out/databases.txt"
  TOP_ODB=$top_odb BRANCH_ODB=$branch_odb scripts/power_activity.sh "$out" || fail "no activity"
  mv "$out/databases.new" "$out/databases.txt"
fi
rm -f "$out/databases.new"
cat "$out/databases.txt"

# Clocks are propagated once the top has its tree. A placed top has none, and
# its flops would see the slew of one unbuffered net.
clocks=ideal
if [ "$(basename "$top_odb")" = final.odb ]; then
  clocks=propagated
fi

# POWER
report() {
  OUT=$out WINDOW=$1 CLOCKS=$clocks sta -no_init -no_splash -threads 2 -exit scripts/power_report.tcl > "$out/report_$1.log" 2>&1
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

echo "power_ratio: this is an estimate, at TT with typical-only SRAM views and $clocks clocks"
ratio=$(python3 -c "print(f'{100.0 * $uplink_mw / $full_mw:.1f}')")
echo "power_ratio: full load $full_mw mW, uplink $uplink_mw mW, ratio $ratio% (limit $limit_pct%), $((SECONDS - started)) s"
python3 -c "import sys; sys.exit(0 if $full_pct >= $annotated_min_pct and $uplink_pct >= $annotated_min_pct else 1)" \
  || fail "annotated pins $full_pct% and $uplink_pct%, below $annotated_min_pct%"
python3 -c "import sys; sys.exit(0 if $ratio <= $limit_pct else 1)" || fail "ratio $ratio% above $limit_pct%"
echo "power_ratio: PASS"
