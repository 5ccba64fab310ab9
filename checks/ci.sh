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

# A lane of steps runs in the background and leaves each step's exit status beside its log
lane_step() {
  local name=$1
  shift
  "$@" > "$LOGS/$name.log" 2>&1
  echo $? > "$LOGS/$name.status"
}

# COMPACT DERIVATIVE
# Its own synthesis and placed flow, then its early run, beside the other levels: it reads nothing of them
{
  lane_step compact make compact-ci-flow
  lane_step compact_early signoff run signoff/silvereye_hsr_compact.toml --early build/silvereye_hsr_compact/3_3_place.def \
    --out build/signoff/ci-compact-early
} &
compact_pid=$!

# FLOW
make ci-flow > "$LOGS/flow.log" 2>&1
record flow $?

# 1.1 GHZ SPEED GRADE
# The grade copies the frozen level's pins, which ci-flow has just placed; it is made as its own level
# so that it never touches the frozen level's stages while they run here
{
  lane_step grade make --no-print-directory LEVEL=1100 ci-flow
  lane_step grade_early signoff run signoff/silvereye_hsr_1100.toml --early build/silvereye_hsr_1100/3_3_place.def \
    --out build/signoff/ci-grade-early
} &
grade_pid=$!

# LOW-POWER LEVEL
# It copies the frozen level's pins as the grade does, from its own patched RTL copy
{
  lane_step lowpower make --no-print-directory LEVEL=lowpower ci-flow
  lane_step lowpower_early signoff run signoff/silvereye_hsr_lowpower.toml --early build/silvereye_hsr_lowpower/3_3_place.def \
    --out build/signoff/ci-lowpower-early
} &
lowpower_pid=$!

# REVISION 2 OF THE SPARE-CELL BASE
# Its RTL and bench are the base's with the revision's patches; the bench runs on the RTL alone, and
# the run reads the base's run-time platform, which the configuration's corners name
{
  lane_step revision_bench sh -c 'make --no-print-directory LEVEL=spare platform && \
    make --no-print-directory LEVEL=metalfix sources && \
    signoff run signoff/silvereye_hsr_metalfix.toml --only bench --out build/signoff/ci-metalfix-bench'
} &
revision_pid=$!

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

wait "$grade_pid" "$compact_pid" "$lowpower_pid" "$revision_pid"
for name in grade grade_early compact compact_early lowpower lowpower_early revision_bench; do
  record "$name" "$(cat "$LOGS/$name.status" 2> /dev/null || echo 1)"
done

wait "$function_pid"
record function $?
tail -n 8 "$LOGS/function.log"

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
