#!/bin/bash
set -euo pipefail

netlist=$1
mkdir -p "$2"
folder=$(cd "$2" && pwd -P)
synthesized=${3:-}
rm -rf "$folder"/*
mkdir -p "$folder/in"

# REFERENCE
# The scan outputs are left out of both sides: the RTL ties them low, and the
# stitched chains drive them only in shift mode.
read -r -a libraries <<< "$SLOW_LIBS"
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
$SYNTH ref --threads 4 --top stroke_gen -G "SETUP_MULTIPLIERS=$SETUP_MULTIPLIERS" \
  "${library_flags[@]}" --remove-port scan_out \
  --findings "$folder/findings.txt" -o "$folder/in/reference.v" \
  -f "$RTL_LIST" > "$folder/reference.log" 2>&1 \
  || { tail -n 20 "$folder/reference.log"; exit 1; }

# NETLISTS WITHOUT SCAN OUTPUTS
without_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+stroke_gen\b", text).start()
header_end = text.index(";", start)
header = text[start:header_end]
header = re.sub(r"\s*\bscan_out\b\s*,", "", header, count=1) if re.search(r"\bscan_out\b\s*,", header) \
    else re.sub(r",\s*\bscan_out\b", "", header, count=1)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;",
              lambda match: "wire " + (match.group(1) or "") + "scan_out;",
              text[header_end:], count=1)
open(sys.argv[2], "w").write(text[:start] + header + body)
EOF
}

without_scan_out "$netlist" "$folder/in/netlist.v"
if [ -n "$synthesized" ]; then
  without_scan_out "$synthesized" "$folder/in/synthesized.v"
fi

# HINTS FROM SYNTHESIS
cp -r "$SYNTH_DIR/stages" "$folder/in/stages"

# VALUES THE RTL LEAVES OPEN
# The job never lets an x of the reference match any value, so an x, z,
# undriven net or full or parallel case in the RTL stops it here. The fix
# belongs in the RTL.
test -s "$folder/findings.txt" || { echo "equivalence: FAIL, the reference wrote no findings"; exit 4; }
open_values=$(grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$folder/findings.txt" || true)
if [ -n "$open_values" ]; then
  echo "equivalence: FAIL, the RTL leaves values open:"
  echo "$open_values" | sed 's/^/  /'
  exit 4
fi

# JOB AGAINST THE RTL
# Two asynchronous clocks: the control rule is off, so crossings and glitches
# are left to the sign-off crossing check. With a synthesized netlist given,
# that netlist is proved here, since the stages describe it gate for gate.
rtl_candidate=in/netlist.v
if [ -n "$synthesized" ]; then
  rtl_candidate=in/synthesized.v
fi
liberty_list=$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')
budget=${EQUIV_BUDGET_S:-1800}
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['$rtl_candidate', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'stroke_gen'"
  echo "verilog_design2_top: 'stroke_gen'"
  echo "liberty_files: [$liberty_list]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_cfg']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
} > "$folder/job.yaml"

summary() {
  python3 - "$1" 2> /dev/null <<'REPORT' || true
import json
import sys

report = json.load(open(sys.argv[1]))
points = report["comparison"]
print(f"compare points {points['compare_points_compared']} of {points['compare_points_comparable']}, "
      f"differences {points['differences_found']}, wall {report['resources']['wall_s']:.1f} s")
if report["why"]:
    print(report["why"])
REPORT
}

# PROOF AGAINST THE RTL
# Only exit 0 is a pass. Exit 1 is a difference; 2 (no answer) and the
# refusals are no pass either.
cd "$folder"
start=$(date +%s)
status=0
$EQUIV --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -i 'verdict' eqcheck.log | tail -n 1 || true
summary report.json

if [ -z "$synthesized" ]; then
  case $status in
    0) echo "equivalence: PASS" ;;
    1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
    *) echo "equivalence: FAIL, no answer (exit $status)" ;;
  esac
  exit $status
fi

case $status in
  0) ;;
  1) echo "equivalence: FAIL, the synthesized netlist differs from the RTL"; exit 1 ;;
  *) echo "equivalence: FAIL, no answer for the synthesized netlist (exit $status)"; exit $status ;;
esac

# JOB AGAINST THE SYNTHESIZED NETLIST
# Registers keep their synthesized names through layout, so the netlist is
# compared register by register, which is stricter than the job above and
# needs no hints: buffers, resized cells and gates copied in by an ECO are
# judged by their function alone. The remainder of the budget applies.
remaining=$(( budget - ($(date +%s) - start) ))
if [ $remaining -le 0 ]; then
  echo "equivalence: FAIL, no answer (the budget of $budget s is spent)"
  exit 2
fi
{
  echo "input_paths: ['in/synthesized.v', 'in/netlist.v']"
  echo "verilog_design1_top: 'stroke_gen'"
  echo "verilog_design2_top: 'stroke_gen'"
  echo "liberty_files: [$liberty_list]"
  echo "registers: paired"
  echo "clock: ['clk_core', 'clk_cfg']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: 4"
  echo "budget_wall_s: $remaining"
  echo "report_json: 'gates.json'"
} > gates.yaml

# PROOF AGAINST THE SYNTHESIZED NETLIST
status=0
$EQUIV --config gates.yaml > gates.log 2>&1 || status=$?
grep -i 'verdict' gates.log | tail -n 1 || true
summary gates.json

case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the synthesized netlist" ;;
  *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status
