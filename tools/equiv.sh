#!/bin/bash
# tools/equiv.sh TOP NETLIST STAGES WORK STITCHED BUDGET_S RTL..
# Proves NETLIST against the RTL with eqcheck; exit 0 only for a proof.
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
stitched=$5
budget=$6
shift 6
sources=("$@")

for input in "$netlist" "$stages/hints.lec" "${sources[@]}"; do
  if [ ! -e "$input" ]; then
    echo "EQUIV ERROR: $input is missing"
    exit 2
  fi
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    if [ ${#found[@]} -ne 1 ]; then
      echo "EQUIV ERROR: expected one $group $vt SS library, found ${found[*]}"
      exit 2
    fi
    plain=$work/in/lib/$(basename "${found[0]}" .gz)
    case ${found[0]} in
      *.gz) gzip -dc "${found[0]}" > "$plain" ;;
      *) cp "${found[0]}" "$plain" ;;
    esac
    libraries+=("$plain")
  done
done

# REFERENCE AND NETLIST
removed=()
constants=""
if [ "$stitched" = 1 ]; then
  removed=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
fi
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done
TMPDIR=/tmp gatesyn ref --top "$top" "${lib_words[@]}" "${removed[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# An x or undriven bit of the RTL may take any value in the netlist, which
# golden_x: free would count as a difference.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "EQUIV NOTE: golden_x dont_care, for what the reference leaves unknown:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

if [ "$stitched" = 1 ]; then
  # the scan outputs become inner wires of the copy
  python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port in " + sys.argv[1])
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# JOB
lib_list=$(printf "'in/lib/%s', " $(cd "$work/in/lib" && ls))
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
budget_wall_s: $budget
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
EOF

cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "EQUIV exit $status after $(( $(date +%s) - start )) s"
exit $status
