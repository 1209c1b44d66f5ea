#!/bin/bash
# tools/equiv.sh TOP NETLIST STAGES WORK STITCHED BUDGET_S [blackbox=MODULE ..] [macro=LIB ..] [param=NAME=VALUE ..] RTL..
# Proves NETLIST against the RTL with eqcheck; exit 0 only for a proof.
set -euo pipefail
# A step of this script that fails is no answer, never a difference.
trap 'echo "EQUIV ERROR: line $LINENO stopped with $?"; exit 2' ERR

top=$1
netlist=$2
stages=$3
work=$4
stitched=$5
budget=$6
shift 6
sources=()
read_words=()
macros=()
for word in "$@"; do
  case $word in
    blackbox=*) read_words+=(--blackbox "${word#blackbox=}") ;;
    macro=*) macros+=("${word#macro=}") ;;
    param=*) read_words+=(-G "${word#param=}") ;;
    *) sources+=("$word") ;;
  esac
done

# STITCHED is 0, 1 for every scan_out bit, or LOW:HIGH for the bits that only
# the layout's own chains drive, which the RTL ties low.
case $stitched in
  0|1) ;;
  [0-9]*:[0-9]*)
    own_low=${stitched%:*}
    own_high=${stitched#*:}
    if ! [[ $own_low =~ ^[0-9]+$ && $own_high =~ ^[0-9]+$ ]] || [ "$own_low" -gt "$own_high" ]; then
      echo "EQUIV ERROR: STITCHED $stitched is not a range LOW:HIGH"
      exit 2
    fi
    ;;
  *)
    echo "EQUIV ERROR: STITCHED is $stitched, not 0, 1 or LOW:HIGH"
    exit 2
    ;;
esac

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
# The SRAM views have no function, so their cells are compared at their pins
# on both sides, as synthesis read them.
for macro in "${macros[@]}"; do
  if [ ! -e "$lib_dir/$macro.lib" ]; then
    echo "EQUIV ERROR: $lib_dir/$macro.lib is missing"
    exit 2
  fi
  cp "$lib_dir/$macro.lib" "$work/in/lib/"
  libraries+=("$work/in/lib/$macro.lib")
done

# REFERENCE AND NETLIST
removed=()
constants=""
if [ "$stitched" = 1 ]; then
  removed=(--remove-port scan_out)
fi
if [ "$stitched" != 0 ]; then
  constants="constants: {scan_en: 0}"
fi
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done
TMPDIR=/tmp gatesyn ref --top "$top" "${lib_words[@]}" "${read_words[@]}" "${removed[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# An x or undriven bit of the RTL may take any value in the netlist, which
# golden_x: free would count as a difference.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "EQUIV NOTE: golden_x dont_care, for what the reference leaves unknown:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

case $stitched in
  0)
    cp "$netlist" "$work/in/net.v"
    ;;
  1)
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
    ;;
  *)
    # The own chains' ends move to inner wires and their port bits are tied
    # low as in the RTL, so the tiles' chains through the other bits still
    # count as outputs.
    python3 - "$netlist" "$work/in/net.v" "$own_low" "$own_high" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
low, high = int(sys.argv[3]), int(sys.argv[4])
declaration = re.search(r"\boutput\s*\[(\d+):0\]\s*scan_out\s*;", text)
if not declaration or int(declaration.group(1)) < high:
    sys.exit("no scan_out[%d:0] declaration in %s" % (high, sys.argv[1]))
moved = set()
def move(match):
    bit = int(match.group(1))
    if low <= bit <= high:
        moved.add(bit)
        return "own_scan_out[%d]" % (bit - low)
    return match.group(0)
body = re.sub(r"\bscan_out\s*\[\s*(\d+)\s*\]", move, text[declaration.end():])
if len(moved) != high - low + 1:
    sys.exit("%d of scan_out[%d:%d] are connected in %s" % (len(moved), high, low, sys.argv[1]))
if re.search(r"\bscan_out\s*(\[\s*\d+\s*:|[,)};])", body):
    sys.exit("scan_out is connected as a bus or a slice in " + sys.argv[1])
ties = "\n wire [%d:0] own_scan_out;\n assign scan_out[%d:%d] = %d'b0;" % (high - low, high, low, high - low + 1)
open(sys.argv[2], "w").write(text[:declaration.end()] + ties + body)
EOF
    ;;
esac
cp -r "$stages" "$work/in/stages"

# JOB
# The reset is named and held for the specification's shortest reset: a
# register that only the reset brings into step (the hub's sector counter)
# otherwise leaves the search without an answer.
lib_list=""
for library in "${libraries[@]}"; do
  lib_list+="'in/lib/$(basename "$library")', "
done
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
reset: {rst_n: 0}
reset_cycles: 16
hints: ['in/stages']
budget_wall_s: $budget
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
EOF

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "EQUIV exit $status after $(( $(date +%s) - start )) s"
exit $status
