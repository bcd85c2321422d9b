#!/bin/bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Run one step, keep its log and its verdict
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed" > "build/ci/$name.status"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo "failed" > "build/ci/$name.status"
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

# The bench, coverage and mutants in one run of the sign-off command, 8 jobs
bench_steps() {
  step mutants make mutants
}

# The slice flow, the project's own checks and the early sign-off of both levels, 4 threads
flow_steps() {
  step flow make flow-ci THREADS=4
  step flow-faults make flow-ci-faults THREADS=4
  step scan-shift make scan-shift-sim THREADS=4
  step scan-shift-bad make scan-shift-sim-bad THREADS=4
  step four-state make four-state-check THREADS=4
  step four-state-bad make four-state-check-bad THREADS=4
  step slice-early make slice-early THREADS=4
  step top-early make top-early THREADS=4
}

# Run both groups side by side; they share no build folder
bench_steps > build/ci/bench_steps.out 2>&1 &
bench_pid=$!
flow_steps > build/ci/flow_steps.out 2>&1 &
flow_pid=$!
wait $bench_pid
wait $flow_pid
cat build/ci/bench_steps.out build/ci/flow_steps.out

# Print each step's verdict lines, and the end of the log of each step that failed
passed=0
failed=0
failures=()
for name in mutants flow flow-faults scan-shift scan-shift-bad four-state four-state-bad slice-early top-early; do
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo "missing")
  echo "=== $name: $status"
  grep -E "^(PASS|FAIL|OPEN|NOTE|SIGNOFF)" "build/ci/$name.log" 2>/dev/null | head -n 40 || true
  if [ "$status" = "passed" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log" 2>/dev/null || echo "no log"
  fi
done

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
