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

# FUNCTION
# The sign-off's function checks need only the sources, so they run beside the flow.
make -s signoff-function > build/ci/signoff-function.log 2>&1 &
function_pid=$!

step model make -s model
step random-start make -s random-start
step check-floorplan-selftest make -s check-floorplan-selftest

# FLOW AT FULL SIZE
step place make -s place
step check-floorplan make -s check-floorplan
step early make -s early
step equiv make -s equiv
step equiv-selftest make -s equiv-selftest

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
