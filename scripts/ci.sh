#!/bin/bash
# Checks of every landing. Prints a line a check and the count of passed and failed checks.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-6}
threads=${CI_FLOW_THREADS:-8}
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0

report() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, $logs/$name.log)"
    tail -n 40 "$logs/$name.log"
    failed=$((failed + 1))
  fi
}

run() {
  local name=$1
  shift
  echo "---- $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  report "$name" $?
}

# FUNCTION AT BOTH LEVELS, BESIDE THE FLOW
signoff run signoff/ipte_part.toml --only "$function_checks" -j "$jobs" --out build/checks/ipte_part.function \
  > "$logs/part_function.log" 2>&1 &
part_function=$!
signoff run signoff/ipte.toml --only "$function_checks" -j "$jobs" --out build/checks/ipte.function \
  > "$logs/top_function.log" 2>&1 &
top_function=$!

# PARTITION FLOW THROUGH PLACEMENT, WITH THE FLOORPLAN AND SCAN CHECKS
run part_flow make flow-ci FLOW_THREADS="$threads"
run part_early signoff run signoff/ipte_part.toml --early build/ipte_part/3_4_place_detail.odb \
  --out build/checks/ipte_part.early

# FOUR-STATE RESET, WITH ITS NEGATIVE CASE
run four_state make four-state
run four_state_negative make four-state-negative

# TOP SYNTHESIS ON THE PARTITION'S PLACED VIEWS, THEN ITS EARLY CHECKS
# Synthesis needs only the partition's pins and arcs, so CI takes them from the placed partition and skips its tree.
run top_synth make top-synth FLOW_THREADS="$threads" PART_VIEW_SOURCE=3_4_place_detail
run top_early signoff run signoff/ipte.toml --early build/ipte/1_synth.v -D part_views=build/ipte_part \
  --out build/checks/ipte.early

wait "$part_function"
report part_function $?
wait "$top_function"
report top_function $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
