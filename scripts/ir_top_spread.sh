#!/usr/bin/env bash
# Usage: ir_top_spread.sh BRANCH_ODB BRANCH_RUN TOP_ODB TOP_RUN OUT [MODEL]
#
# The top's static IR drop with each partition's current spread over its
# supply straps (scripts/ir_top_spread.tcl says why). The partition's signoff
# run gives the power of each of its cells, the top's run the power of the
# top's own cells. First the centre model, which puts each partition's
# current on the instance as signoff's ir check does, must give signoff's own
# figure for each rail within 0.01 points; then MODEL (default spread) is
# judged against the top's 2%. Writes OUT/figures.tsv (rail, model, drop in
# percent) and fails on a miss or on anything that did not run.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 5 ]; then
  echo "ir_top_spread: FAIL usage: $0 BRANCH_ODB BRANCH_RUN TOP_ODB TOP_RUN OUT [MODEL]"
  exit 1
fi
branch_odb=$1 branch_run=$2 top_odb=$3 top_run=$4 out=$5 model=${6:-spread}
limit=2.0
volts=0.7
rc=${PLATFORM_DIR:?PLATFORM_DIR is not set}/setRC.tcl
for file in "$branch_odb" "$top_odb" "$branch_run/power/instances.tsv" "$branch_run/report.json" \
  "$top_run/power/instances.tsv" "$top_run/report.json" "$rc"; do
  if [ ! -f "$file" ]; then
    echo "ir_top_spread: FAIL missing $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

run() {
  local log=$1
  shift
  env "$@" openroad -no_splash -threads 1 -exit scripts/ir_top_spread.tcl > "$out/$log.log" 2>&1
}
common=(ODB="$top_odb" POWER="$top_run/power/instances.tsv" MAP="$out/partition_map.txt"
  VOLTS=$volts LIMIT_PCT=$limit RC="$rc")

if ! ODB="$branch_odb" POWER="$branch_run/power/instances.tsv" OUT="$out/partition_map.txt" \
  openroad -no_splash -threads 1 -exit scripts/ir_partition_map.tcl > "$out/partition_map.log" 2>&1 \
  || [ ! -s "$out/partition_map.txt" ]; then
  echo "ir_top_spread: FAIL the partition's current map"
  tail -n 5 "$out/partition_map.log"
  exit 1
fi
grep "^ir_partition_map:" "$out/partition_map.log"

if ! run sinks_$model "${common[@]}" PHASE=sinks MODEL=$model SINKS="$out/$model.odb"; then
  echo "ir_top_spread: FAIL the $model sinks"
  tail -n 5 "$out/sinks_$model.log"
  exit 1
fi

# The four solutions are independent: two rails of two models, side by side.
for net in VDD VSS; do
  run ${net}_centre "${common[@]}" PHASE=solve MODEL=centre NET=$net OUT="$out/${net}_centre.csv" &
  run ${net}_$model "${common[@]}" PHASE=solve MODEL=$model NET=$net \
    SINKS="$out/$model.odb" OUT="$out/${net}_$model.csv" &
done
wait

status=0
printf "rail\tmodel\tdrop_pct\n" > "$out/figures.tsv"
for net in VDD VSS; do
  for kind in centre $model; do
    line=$(grep -E "^ir_top_spread: $net $kind worst drop" "$out/${net}_$kind.log")
    if [ -z "$line" ]; then
      echo "ir_top_spread: FAIL the $kind solution of $net did not finish"
      tail -n 5 "$out/${net}_$kind.log"
      status=1
      continue
    fi
    echo "$line"
    pct=$(echo "$line" | sed -E 's/.*, ([0-9.]+)% at .*/\1/')
    printf "%s\t%s\t%s\n" $net $kind "$pct" >> "$out/figures.tsv"
  done
done
[ $status -eq 0 ] || exit 1

# CALIBRATION
# The centre model must reproduce signoff's figure for each rail.
# Each run must be of its database.
if ! python3 - "$top_run/report.json" "$out/figures.tsv" "$top_odb" "$branch_run/report.json" "$branch_odb" <<'EOF'
import hashlib, json, re, sys
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()
for run, database in ((sys.argv[1], sys.argv[3]), (sys.argv[4], sys.argv[5])):
    inputs = json.load(open(run)).get("inputs", {})
    if digest(database) not in [value for name, value in inputs.items() if name.endswith(".odb")]:
        print(f"ir_top_spread: FAIL {database} is not the database of the signoff run in {run}")
        sys.exit(1)
report = json.load(open(sys.argv[1]))
items = report.get("checks", {}).get("ir", {}).get("items", [])
tool = {}
for item in items:
    name = re.match(r"drop/(\S+)$", item.get("name", ""))
    figure = re.match(r"([0-9.]+) %", item.get("text", ""))
    if name and figure:
        tool[name.group(1)] = float(figure.group(1))
ok = True
for line in open(sys.argv[2]).read().splitlines()[1:]:
    net, model, pct = line.split("\t")
    if model != "centre":
        continue
    if net not in tool:
        print(f"ir_top_spread: FAIL signoff's run gives no drop for {net}")
        ok = False
    elif abs(tool[net] - float(pct)) > 0.01:
        print(f"ir_top_spread: FAIL centre model {net} {float(pct):.3f}% against signoff's {tool[net]:.3f}%")
        ok = False
    else:
        print(f"ir_top_spread: centre model {net} {float(pct):.3f}% equals signoff's {tool[net]:.3f}%")
sys.exit(0 if ok else 1)
EOF
then
  exit 1
fi

for net in VDD VSS; do
  if grep -q "^ir_top_spread: FAIL" "$out/${net}_$model.log"; then
    grep "^ir_top_spread: FAIL" "$out/${net}_$model.log"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "ir_top_spread: FAIL"
  exit 1
fi
echo "ir_top_spread: PASS both rails of the $model model within $limit%"
