#!/usr/bin/env bash
# Runs every check of continuous integration and prints one line of totals.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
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
    echo "FAIL  $name (see build/ci/$name.log)"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $?
}

# CORES
# The flow and the equivalence proofs take cores 0 to 7 and the function
# sign-off 11 to 14, so the runs repeat. The early sign-off, the longest
# part, takes 8 to 14 once the placed DEF exists (24 minutes on 7 cores
# against 43 on 3).
FLOW_CORES=0-7

# FUNCTION
# The sign-off's function checks need only the sources, so they run beside the flow.
taskset -c 11-14 make -s signoff-function SIGNOFF_CORES=4 > build/ci/signoff-function.log 2>&1 &
function_pid=$!

step model make -s model
step four-state make -s four-state FOUR_STATE_CORES=0-2
step check-floorplan-selftest make -s check-floorplan-selftest
step check-route-selftest make -s check-route-selftest
step scan-shift-selftest make -s scan-shift-selftest

# FLOW AT FULL SIZE
step place make -s place reports CORES=$FLOW_CORES
step check-floorplan make -s check-floorplan
step check-power-sources make -s check-power-sources

taskset -c 8-14 make -s early SIGNOFF_CORES=7 > build/ci/early.log 2>&1 &
early_pid=$!

step random-start taskset -c 8-10 make -s random-start
# The stages' own timing reports of the tree, global route and route are
# left out here. The final reports judge the layout at both corners and in
# both modes.
step route make -s final CORES=$FLOW_CORES
# Streaming the GDS takes one core for several minutes, beside the checks.
taskset -c 8 make -s gds > build/ci/gds.log 2>&1 &
gds_pid=$!

step check-route make -s check-route
step check-layout make -s check-floorplan CHECK_DEF=build/final/muleta_dpd.def
step scan-shift make -s netlist scan-shift STAGE=final SCAN_NETLIST=build/final/muleta_dpd.v SCAN_CORES=0-3
step equiv make -s equiv CORES=$FLOW_CORES
step equiv-selftest make -s equiv-selftest CORES=$FLOW_CORES

wait "$gds_pid"
record gds $?
wait "$early_pid"
record early $?
wait "$function_pid"
record signoff-function $?

for name in signoff-function early; do
  grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)" "build/ci/$name.log" | sed "s/^/  $name: /"
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
