#!/bin/bash
set -euo pipefail
work=$1
top=$2
read -r -a libraries <<< "$3"
read -r -a released <<< "$4"
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder and reads everything from in/ below it
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
libraries=($(realpath "${libraries[@]}"))
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done

# REFERENCES
# Both sides are RTL, where scan_out is tied low and scan_en reaches only the clock gates, so no port
# is removed and scan_en is left free
reference() {
  local side=$1
  shift
  gatesyn ref --top "$top" "${library_options[@]}" --threads 4 -o "$work/in/$side.v" \
    --findings "$work/in/${side}_findings.txt" "$@" > "$work/$side.log" 2>&1 \
    || { tail -20 "$work/$side.log"; exit 4; }
}
reference released "${released[@]}"
reference patched "$@"

# GATES
# The reference names a register by a cell number that differs between the two runs, and eqcheck takes
# no word-level cell and no x in the candidate. Yosys therefore lowers both references with its own
# maps, which name each flop after the RTL register it holds (u_wave_out.credit_count_reg[0]), and ties
# the patched side's x to 0. That hides nothing under golden_x: free, where the candidate has to agree
# with every value of the golden's x.
yosys -q -p "read_verilog -icells $work/in/released.v; techmap; \
  write_verilog -noattr -noexpr $work/in/released_gates.v" > "$work/released_gates.log" 2>&1 \
  || { tail -20 "$work/released_gates.log"; exit 4; }
yosys -q -p "read_verilog -icells $work/in/patched.v; techmap; setundef -zero; \
  write_verilog -noattr -noexpr $work/in/patched_gates.v" > "$work/patched_gates.log" 2>&1 \
  || { tail -20 "$work/patched_gates.log"; exit 4; }

# techmap leaves an unused wire of no bits behind some word-level cells, declared as [-1:0], and eqcheck
# refuses a negative range; the declarations go, and a wire that was used would then fail the parse
sed -i '/^  wire \[-1:0\] [^ ]*;$/d' "$work/in/released_gates.v" "$work/in/patched_gates.v"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/released_gates.v', 'in/released.v.boxes']"
  echo "  - ['in/patched_gates.v', 'in/patched.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "registers: paired"
  echo "mode: strict"
  echo "golden_x: free"
  echo "fine_cells: both"
  echo "clock: ['clk', 'hclk']"
  # Two unrelated clocks: glitches and crossings are left to the crossing check
  echo "control_rule: off"
  echo "threads: 4"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 1 is a difference, and 2 (no answer) can hide one
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict\|Found difference" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true

# REGISTER PAIRS
# A pass must pair every flop under its own name
python3 -c '
import json, sys
registers = json.load(open("report.json"))["registers"]
print("Registers: %d paired, %d paired under another name, %d of the released RTL and %d of the patched RTL unpaired"
      % (registers["paired"], registers["renamed_count"], *registers["unpaired"]))
sys.exit(registers["renamed_count"] > 0 or any(registers["unpaired"]))
' 2> /dev/null || [ $status -ne 0 ] || status=5
exit $status
