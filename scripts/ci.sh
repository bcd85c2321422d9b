#!/bin/bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of its log:"
    tail -n 40 "build/ci/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|NOTE|SIGNOFF)" "build/ci/$name.log" | head -n 40 || true
}

step bench make bench
step mutants make mutants
step flow make flow-ci
step flow-faults make flow-ci-faults
step scan-shift make scan-shift-sim
step scan-shift-bad make scan-shift-sim-bad
step four-state make four-state-check
step four-state-bad make four-state-check-bad
step slice-early make slice-early
step top-early make top-early

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
