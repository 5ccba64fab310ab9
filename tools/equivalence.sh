#!/bin/bash
set -euo pipefail
work=$1
top=$2
netlist=$3
stages=$4
read -r -a libraries <<< "$5"
shift 5

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder and reads everything from in/ below it
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
libraries=($(realpath "${libraries[@]}"))
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done

# REFERENCE
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# NETLIST
# scan_out is not in the reference, so the netlist's copy loses it too; scan_en is held low below
python3 checks/netlist_edit.py --edit "remove_port scan_out" "$netlist" "$work/in/net.v" > /dev/null
cp -rl "$stages" "$work/in/stages" 2> /dev/null || cp -r "$stages" "$work/in/stages"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  # Two unrelated clocks: glitches and crossings are left to the crossing check
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 1 is a difference, and 2 (no answer) can hide one
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict\|Found difference" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
exit $status
