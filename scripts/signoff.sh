#!/bin/bash
# Rebuild both levels to GDS, then run the sign-off command on each and the project's own checks.
#
# Steps that read different inputs run side by side, so that the machine's cores stay busy:
#   1. the slice to GDS and views;
#   2. the top to GDS (THREADS threads), beside the slice's whole sign-off (8 jobs);
#   3. the top's whole sign-off (10 jobs), beside the project's own checks of the finished layouts
#      (4 threads each, one after another), which read the build and not the sign-off's reports;
#   4. what reads the top's sign-off reports: the black-box marker check and the hand-off.
# No two make calls run at once, and each sign-off run has its own output folder.
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build}
signoff_command=${SIGNOFF:-signoff}
logs="$build/signoff_logs"
rm -rf "$logs"
mkdir -p "$logs"
start_all=$SECONDS
order=()

# Run one step, keep its log and write its verdict into a status file; a step that cannot run
# counts as failed. Each group of steps runs in a shell of its own, so counts come from the files.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed" > "$logs/$name.status"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo "failed" > "$logs/$name.status"
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of its log:"
    tail -n 30 "$logs/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|ok  |FLAT|[0-9]+ passed)" "$logs/$name.log" | head -n 60 || true
}

# Run two groups side by side and print their output, the first group's first
side_by_side() {
  local first=$1 second=$2
  $first > "$logs/$first.out" 2>&1 &
  local first_pid=$!
  $second > "$logs/$second.out" 2>&1 &
  local second_pid=$!
  wait $first_pid
  wait $second_pid
  cat "$logs/$first.out" "$logs/$second.out"
}

# 1. The slice first, since the top reads its views
step slice-build make BUILD="$build" slice-routed
order+=(slice-build)

# 2. The top to GDS beside the slice's whole sign-off, which writes its figures into runs/signoff.csv
top_build() {
  step top-build make BUILD="$build" top-finish
  step power-sources make BUILD="$build" power-sources-check
}
slice_signoff() {
  step slice-signoff "$signoff_command" run signoff/fba_slice.toml -j 8 --record --out "$build/signoff/fba_slice"
}
side_by_side top_build slice_signoff
order+=(top-build power-sources slice-signoff)

# 3. The top's whole sign-off, beside what the command does not measure: flat timing with each
# slice's parasitics, clock insertion and skew across the hierarchy, SLVT share, floorplan and scan
# structure, the shift simulation of every chain at both levels and flat, and the four-state check
# after reset
top_signoff() {
  step top-signoff "$signoff_command" run signoff/fba_top.toml -j 10 --record --out "$build/signoff/fba_top"
}
own_checks() {
  step flat-timing env THREADS=4 make BUILD="$build" flat-timing
  step flat-timing-bad env THREADS=4 make BUILD="$build" flat-timing-bad
  step slice-check env THREADS=4 make BUILD="$build" slice-check
  step top-check env THREADS=4 make BUILD="$build" top-check
  step top-check-bad env THREADS=4 make BUILD="$build" top-check-bad
  step scan-shift-slice env THREADS=4 make BUILD="$build" scan-shift-sim
  step scan-shift-top env THREADS=4 make BUILD="$build" scan-shift-sim-top
  step four-state env THREADS=4 make BUILD="$build" four-state-check
}
side_by_side top_signoff own_checks
order+=(top-signoff flat-timing flat-timing-bad slice-check top-check top-check-bad scan-shift-slice
  scan-shift-top four-state)

# 4. What reads the top's sign-off: the black-box markers of its rule check, and the hand-off views,
# with each level's constraints per mode and corner timed alone against the whole sign-off runs
step black-box-markers make BUILD="$build" black-box-markers
step black-box-markers-bad make BUILD="$build" black-box-markers-bad
step handoff make -j 4 BUILD="$build" handoff
step handoff-sdc-bad make BUILD="$build" handoff-sdc-bad
order+=(black-box-markers black-box-markers-bad handoff handoff-sdc-bad)

# Count the verdicts; a step without a status file did not run and counts as failed
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
  status=$(cat "$logs/$name.status" 2>/dev/null || echo "missing")
  if [ "$status" = "passed" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "${passed} passed, ${failed} failed"
echo "wall $((SECONDS - start_all)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
