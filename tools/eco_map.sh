#!/bin/bash
# tools/eco_map.sh PATCH OUT THREADS MASTER=COUNT..
# Maps the patch onto the spare masters. Where the netlist takes more of a
# master than COUNT (what the clusters near the patch hold), that master is
# barred and the patch mapped again. The round with the fewest cells over
# the counts stands, the smaller netlist among equals, and the spare
# assignment spreads what still does not fit onto further clusters.
# The mapper needs an inverter, a buffer and a two-input NAND or NOR, so
# those are never barred.
set -euo pipefail

patch=$1
out=$2
threads=$3
shift 3
declare -A limit
masters=()
for pair in "$@"; do
  limit[${pair%%=*}]=${pair#*=}
  masters+=("${pair%%=*}")
done
master_list=$(IFS=,; echo "${masters[*]}")

barred=()
best_over=-1
best_cells=0
for round in 1 2 3 4 5 6 7 8; do
  barred_list=$(IFS=,; echo "${barred[*]:-}")
  echo "== round $round, barred: ${barred_list:-none}"
  if ! TMPDIR=/tmp gatesyn tools/eco_map.tcl patch="$patch" out="$out.try" masters="$master_list" \
      barred="$barred_list" threads="$threads"; then
    echo "== round $round does not map"
    break
  fi
  worst=""
  worst_over=0
  total_over=0
  cells=0
  for master in "${masters[@]}"; do
    used=$(grep -c "^ *$master " "$out.try" || true)
    cells=$((cells + used))
    over=$((used - ${limit[$master]}))
    if [ "$over" -gt 0 ]; then
      total_over=$((total_over + over))
    fi
    case $master in
      INV*|BUF*|NAND2x*|NOR2x*) continue ;;
    esac
    if [ "$over" -gt "$worst_over" ]; then
      worst=$master
      worst_over=$over
    fi
  done
  echo "== round $round: $cells cells, $total_over over the counts"
  if [ "$best_over" -lt 0 ] || [ "$total_over" -lt "$best_over" ] \
      || { [ "$total_over" -eq "$best_over" ] && [ "$cells" -lt "$best_cells" ]; }; then
    mv "$out.try" "$out.best"
    best_over=$total_over
    best_cells=$cells
  fi
  if [ -z "$worst" ]; then
    break
  fi
  barred+=("$worst")
done
rm -f "$out.try"
test -f "$out.best" || { echo "eco_map: no round mapped the patch"; exit 1; }
echo "== kept: $best_cells cells, $best_over over the counts"
mv "$out.best" "$out"
