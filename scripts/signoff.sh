#!/bin/bash
# Rebuild both levels to GDS, then run the sign-off command on each and the project's own checks
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build}
signoff_command=${SIGNOFF:-signoff}
mkdir -p "$build/signoff_logs"
passed=0
failed=0
failures=()

# Run one step and count it; a step that cannot run counts as failed
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$build/signoff_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of its log:"
    tail -n 30 "$build/signoff_logs/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|ok  |FLAT|[0-9]+ passed)" "$build/signoff_logs/$name.log" | head -n 60 || true
}

# Both levels to GDS, the slice first since the top reads its views
step build make BUILD="$build" slice-routed top-finish
step power-sources make BUILD="$build" power-sources-check

# The sign-off command, whole, on each level, writing its figures into runs/signoff.csv
step slice-signoff "$signoff_command" run signoff/fba_slice.toml -j 10 --record --out "$build/signoff/fba_slice"
step top-signoff "$signoff_command" run signoff/fba_top.toml -j 10 --record --out "$build/signoff/fba_top"
step black-box-markers make BUILD="$build" black-box-markers
step black-box-markers-bad make BUILD="$build" black-box-markers-bad

# What the command does not measure: flat timing with each slice's parasitics, clock insertion and
# skew across the hierarchy, SLVT share, floorplan and scan structure, the shift simulation of every
# chain at both levels and flat, and the four-state check after reset
step flat-timing make BUILD="$build" flat-timing
step flat-timing-bad make BUILD="$build" flat-timing-bad
step slice-check make BUILD="$build" slice-check
step top-check make BUILD="$build" top-check
step top-check-bad make BUILD="$build" top-check-bad
step scan-shift-slice make BUILD="$build" scan-shift-sim
step scan-shift-top make BUILD="$build" scan-shift-sim-top
step four-state make BUILD="$build" four-state-check

# The hand-off views, with each level's constraints per mode and corner timed alone against the
# whole sign-off runs above
step handoff make -j 4 BUILD="$build" handoff
step handoff-sdc-bad make BUILD="$build" handoff-sdc-bad

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
