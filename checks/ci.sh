#!/usr/bin/env bash
# Continuous-integration steps; each step's log is kept under build/ci.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
JOBS=${CI_JOBS:-6}
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (log: $LOGS/$name.log)"
    tail -n 15 "$LOGS/$name.log"
  fi
}

# FUNCTION
# The bench, its mutants and its coverage run beside the flow, on their own cores
signoff run signoff/silvereye_hsr.toml --only lock,design,bench,coverage,mutants -j "$JOBS" \
  --out build/signoff/ci-function > "$LOGS/function.log" 2>&1 &
function_pid=$!

# FLOW
make ci-flow > "$LOGS/flow.log" 2>&1
record flow $?

make equivalence > "$LOGS/equivalence.log" 2>&1
record equivalence $?

signoff run signoff/silvereye_hsr.toml --early build/silvereye_hsr/3_3_place.def \
  --out build/signoff/ci-early > "$LOGS/early.log" 2>&1
record early $?

make ci-checks > "$LOGS/own_checks.log" 2>&1
record own_checks $?

# ECO LEVEL
# The kit-update ECO starts from the routed frozen level, so both are built before its early run
{ make final && make eco; } > "$LOGS/eco.log" 2>&1
record eco $?

signoff run signoff/silvereye_hsr_eco.toml --early build/silvereye_hsr_eco/final/final.def \
  --out build/signoff/ci-eco-early > "$LOGS/eco_early.log" 2>&1
record eco_early $?

# 1.1 GHZ SPEED GRADE
# The grade's own synthesis and placed flow, then its early run on the placed layout
make grade-ci-flow > "$LOGS/grade.log" 2>&1
record grade $?

signoff run signoff/silvereye_hsr_1100.toml --early build/silvereye_hsr_1100/3_3_place.def \
  --out build/signoff/ci-grade-early > "$LOGS/grade_early.log" 2>&1
record grade_early $?

wait "$function_pid"
record function $?
tail -n 8 "$LOGS/function.log"

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
