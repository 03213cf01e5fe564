#!/bin/sh
# Equivalence of a layout's netlist with the RTL
#
# equivalence.sh TOP NETLIST STAGES WORK LIBRARIES BOXES RTL...
# Scan is compared in functional mode: scan_en is held low and the scan
# outputs are taken off both designs.
set -eu

top=$1
netlist=$2
stages=$3
work=$4
libraries=$5
boxes=$6
shift 6

mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

echo "equivalence: reference of $top from the RTL"
box_words=""
for box in $boxes; do
  box_words="$box_words --blackbox $box"
done
lib_words=""
for lib in $libraries; do
  lib_words="$lib_words --lib $lib"
done
gatesyn ref --top "$top" $lib_words $box_words --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

echo "equivalence: netlist without the scan outputs"
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(");")
header = re.sub(r",?\s*scan_out\b", "", body[:header_end], count=1)
rest = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;\s*$", "", body[header_end:], flags=re.M)
rest = re.sub(r"^\s*assign\s+scan_out\[?\d*\]?\s*=.*$", "", rest, flags=re.M)
rest = re.sub(r"\.(\w+)\(scan_out(\[\d+\])?\)", r".\1()", rest)
rest = re.sub(r"\.(\w+)\(\{[^{}]*\bscan_out\[[^{}]*\}\)", r".\1()", rest)
open(target, "w").write(text[:start] + header + rest + text[end:])
PYTHON

case $top in
  lane_pair) clocks="core_clk, shift_clk" ;;
  obu_top) clocks="core_clk, reg_clk, test_clk" ;;
esac
lib_list=$(printf "'%s', " $libraries | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

echo "equivalence: proving $top"
cd "$work"
eqcheck --config job.yaml
