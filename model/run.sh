#!/usr/bin/env bash
# Protocol model checks
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$source_dir/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
failures=0

mkdir -p "$work"
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (install the rumur package)"
    exit 1
  fi
done

# Build one verifier: name, model file, deadlock mode, constant overrides
build() {
  local name=$1 model=$2 deadlock=$3
  shift 3
  cp "$model" "$work/$name.m"
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*} : .*;/  ${setting%%=*} : ${setting#*=};/" "$work/$name.m"
    if ! grep -q "^  ${setting%%=*} : ${setting#*=};" "$work/$name.m"; then
      echo "FAIL: $name: constant ${setting%%=*} not found"
      return 1
    fi
  done
  rumur --quiet --deadlock-detection "$deadlock" --threads "$threads" \
    --output "$work/$name.c" "$work/$name.m" || return 1
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 1
}

# Run one verifier: name, expected result (pass or the error text)
check() {
  local name=$1 expect=$2 status
  local log=$work/$name.log
  echo "model $name: running (limit ${limit} s)"
  SECONDS=0
  timeout "$limit" "$work/$name" > "$log" 2>&1
  status=$?
  local states
  states=$(grep -E '^[[:space:]]+[0-9]+ states' "$log" | sed 's/^[[:space:]]*//')
  if [ $status -eq 124 ]; then
    echo "FAIL: $name did not finish within ${limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS: $name: ${states} (${SECONDS} s)"
    else
      echo "FAIL: $name: error found, see $log"
      grep -A3 "error trace for" "$log" | head -4
      failures=$((failures + 1))
    fi
  else
    if grep -q "error(s) found" "$log" && grep -A3 "error trace for" "$log" | grep -q "$expect"; then
      echo "PASS: $name fails as expected ($expect): ${states} (${SECONDS} s)"
    else
      echo "FAIL: $name: expected the error '$expect', see $log"
      failures=$((failures + 1))
    fi
  fi
}

# Decided rules
build messages "$source_dir/fba_messages.m" stuck || exit 1
check messages pass
build pipeline "$source_dir/fba_slice_pipeline.m" stuttering || exit 1
check pipeline pass

# Negative runs: the rejected rules must show their counterexamples
build messages_c1_head_rule "$source_dir/fba_messages.m" stuck \
  HEAD_RULE_ANY=true WORKLOAD=1 || exit 1
check messages_c1_head_rule deadlock
build messages_lookup_passes "$source_dir/fba_messages.m" stuck \
  BEHIND_WAITS=false || exit 1
check messages_lookup_passes "lookup passes a write waiting at the ingress"
build pipeline_no_bypass "$source_dir/fba_slice_pipeline.m" stuttering \
  BYPASS=false || exit 1
check pipeline_no_bypass "header of a neighbouring tile lost"
build pipeline_late_read_list "$source_dir/fba_slice_pipeline.m" stuttering \
  READ_LIST_AT_MATCH=false || exit 1
check pipeline_late_read_list "a slot has one owner"

if [ $failures -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
