#!/bin/bash
set -euo pipefail

netlist=$1
mkdir -p "$2"
folder=$(cd "$2" && pwd -P)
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

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" "$folder/in/netlist.v" <<'EOF'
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

# JOB
# Two asynchronous clocks: the control rule is off, so crossings and glitches
# are left to the sign-off crossing check.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'stroke_gen'"
  echo "verilog_design2_top: 'stroke_gen'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_cfg']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1800}"
  echo "report_json: 'report.json'"
} > "$folder/job.yaml"

# PROOF
# Only exit 0 is a pass. Exit 1 is a difference; 2 (no answer) and the
# refusals are no pass either.
cd "$folder"
status=0
$EQUIV --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -i 'verdict' eqcheck.log | tail -n 1 || true
python3 - report.json 2> /dev/null <<'REPORT' || true
import json
import sys

report = json.load(open(sys.argv[1]))
points = report["comparison"]
print(f"compare points {points['compare_points_compared']} of {points['compare_points_comparable']}, "
      f"differences {points['differences_found']}, wall {report['resources']['wall_s']:.1f} s")
if report["why"]:
    print(report["why"])
REPORT

case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
  *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status
