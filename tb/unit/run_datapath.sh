#!/bin/sh
# Build and run the datapath unit benches in Verilator on fresh model vectors.
# usage: tb/unit/run_datapath.sh [BUILD_FOLDER]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tile_datapath/unit}
mkdir -p "$out"
cells="$root/rtl/banjul_clock_gate.v $root/tb/cells/ICGx1_ASAP7_75t_L.v"

python3 "$root/tb/unit/banjul_datapath_vectors.py" "$out/vectors" || exit 1

failed=0
run() {
  name=$1
  shift
  rm -rf "$out/$name"
  if ! verilator --binary --timing -Wall --Mdir "$out/$name" -o sim $root/scripts/lint.vlt "$@" $cells \
      > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $out/$name.build.log"
    failed=1
    return
  fi
  if "$out/$name/sim" +vectors="$out/vectors/$vectors" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $out/$name.log"
    failed=1
  fi
  grep -E '^(BMU|combiner|BACKWARD)' "$out/$name.log"
}

vectors=acs.hex
for backward in 0 1; do
  run acs_$backward --top-module banjul_acs_array_tb -GBACKWARD=$backward "$root/tb/unit/banjul_acs_array_tb.sv" \
    "$root/rtl/banjul_acs_array.v" "$root/rtl/banjul_modulo_max4.v"
done
vectors=bmu.hex
run bmu --top-module banjul_bmu_lane_tb "$root/tb/unit/banjul_bmu_lane_tb.sv" "$root/rtl/banjul_bmu_lane.v"
vectors=combiner.hex
run combiner --top-module banjul_llr_combiner_tb "$root/tb/unit/banjul_llr_combiner_tb.sv" \
  "$root/rtl/banjul_llr_combiner.v" "$root/rtl/banjul_signed_max4.v"
exit $failed
