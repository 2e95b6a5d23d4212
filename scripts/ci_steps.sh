#!/usr/bin/env bash
# Runs the landing checks in five groups side by side: the test cases, the
# two-lane unit tests, the other unit tests, rcal's checks and rcal2's. Each step has its own log and a
# status file, and the run ends with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

# The make that runs this script exports its own block's flow settings, which
# would otherwise reach every block's steps
unset FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_DONT_USE FLOW_THREADS FLOW_BLOCK_SETTINGS \
    FLOW_HOOKS FLOW_SHIFT_SDC FLOW_EXTRACTOR MAKEFLAGS MAKELEVEL MFLAGS

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir/status"

# Jobs of each function group, so that the groups together fill the machine
jobs=${CI_JOBS:-6}

step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  local report="$log_dir/status/$name"
  if "$@" > "$log" 2>&1; then
    {
      echo "== $name: $*"
      echo "   passed in $((SECONDS - start)) s"
      grep -E "^SIGNOFF |FIGURE |PASS:|FAIL:" "$log" | tail -n 6 | sed 's/^/   | /'
    } > "$report.passed"
  else
    {
      echo "== $name: $*"
      echo "   FAILED in $((SECONDS - start)) s; the end of $log:"
      tail -n 40 "$log" | sed 's/^/   | /'
    } > "$report.failed"
  fi
}

cases() {
  step cell-list-cases make cells-test
  step census-cases make register-census-test
  step spare-check-cases make spare-check-test
  step scan-trace-cases make scan-trace-test
  step pin-table-cases make pin-table-test
  step gcell-usage-cases make gcell-usage-test
  step mask-list-cases make mask-list-test
  step view-check-cases make views-test views-model-test
  step correlation-cases make timing-correlation-test
  step gate-reset-proof make ci-gate-reset
  step power-class-cases make power-classes-test
}

# The two-lane unit tests take as long as the others together, so they run
# as a group of their own
two_lane_units() {
  step two-lane-units make ci-two-lane-units
}

units() {
  step lane-one-units make ci-lane-one-units
  step ingest-unit make ci-update-path
  step register-unit make ci-units
  step cancel-unit make ci-cancel-unit
  step eco-units make eco-units
}

# One block's function checks, then its flow through placement with the
# checks of the placed layout
block_checks() {
  local block=$1
  step "$block-function" make ci-function BLOCK="$block" CI_JOBS="$jobs"
  step "$block-function-frozen" make ci-function-frozen BLOCK="$block" CI_JOBS="$jobs"
  step "$block-synthesis" make synth BLOCK="$block"
  step "$block-cell-list-synthesis" make cells-check BLOCK="$block"
  step "$block-placement" make ci-place BLOCK="$block"
  step "$block-floorplan-and-scan" make check-floorplan BLOCK="$block"
  step "$block-utilization" make utilization BLOCK="$block"
  step "$block-cell-list-placement" make ci-cells-placed BLOCK="$block"
  step "$block-equivalence" make equivalence-place BLOCK="$block"
  step "$block-signoff-early" make ci-early BLOCK="$block" CI_JOBS="$jobs"
}

# The approved cell lists and the ECO's patched sources first, since steps
# of every group read them
step cell-lists bash -c "make cells && make cells BLOCK=rcal2 && make eco-source"

cases &
two_lane_units &
units &
block_checks rcal &
block_checks rcal2 &
wait

cat "$log_dir"/status/*.passed "$log_dir"/status/*.failed 2> /dev/null
passed=$(find "$log_dir/status" -name '*.passed' | wc -l)
failed=$(find "$log_dir/status" -name '*.failed' | wc -l)
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(cd "$log_dir/status" && ls -- *.failed | sed 's/\.failed$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 38 ]
