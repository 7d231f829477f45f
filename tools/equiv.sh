#!/usr/bin/env bash
# Proves a gate netlist equal to the RTL with scan held off. Arguments: top,
# work folder, netlist, hints folder of the synthesis run, RTL files,
# parameters (NAME=VALUE ...), clocks, Liberty files, threads.
set -euo pipefail

top=$1
work=$2
netlist=$3
hints=$4
read -r -a files <<< "$5"
read -r -a params <<< "$6"
read -r -a clocks <<< "$7"
read -r -a libs <<< "$8"
threads=$9

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

# REFERENCE
ref_args=(--top "$top" --remove-port scan_out -o in/ref.v --findings in/ref.found)
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
for param in "${params[@]}"; do ref_args+=(-G "$param"); done
EDA_NO_STAMP=1 gatesyn ref "${ref_args[@]}" "${files[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# The scan outputs are chain ends, which the RTL ties low: they leave the
# netlist's port list and stay as plain wires.
python3 - "$netlist" in/net.v "$top" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'module\s+%s\s*\((.*?)\);' % re.escape(sys.argv[3]), text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() and p.strip() != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput(\s*\[\s*\d+\s*:\s*\d+\s*\]\s*)scan_out\s*;', r'wire\1scan_out;', text)
if count != 1:
    sys.exit('scan_out declaration not found in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
EOF
cp -r "$hints" in/hints

# JOB
quote() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
x_rule=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.found; then
  x_rule=dont_care
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quote "${libs[@]}")]"
  echo "mode: replace"
  echo "golden_x: $x_rule"
  echo "coarse_cells: true"
  echo "clock: [$(quote "${clocks[@]}")]"
  if [ "${#clocks[@]}" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "clock_gates: as_enables"
  echo "report_json: report.json"
  echo "budget_wall_s: 1800"
  echo "threads: $threads"
} > job.yaml

# PROOF
status=0
eqcheck --config job.yaml > eq.log 2>&1 || status=$?
grep 'Verdict' eq.log || tail -20 eq.log
exit $status
