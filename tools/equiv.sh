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

# JOB
# Where the reference holds an x (a read past the end of an array, say), the
# netlist may take any value there, as the language allows.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so x in the reference matches any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/findings.txt" | sed 's/^/  /'
fi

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
  echo "golden_x: $golden_x"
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
# Only exit 0 is a pass; 2 means no answer, which is no pass either.
cd "$folder"
status=0
$EQUIV --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -i 'verdict' eqcheck.log | tail -n 1
exit $status
