#!/usr/bin/env bash
# Runs the landing checks one after another, each with its own log, and ends
# with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
    grep -E "^SIGNOFF |FIGURE |PASS:|FAIL:" "$log" | tail -n 6 | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; the end of $log:"
    tail -n 40 "$log" | sed 's/^/   | /'
  fi
}

step cell-list-cases make cells-test
step census-cases make register-census-test
step spare-check-cases make spare-check-test
step scan-trace-cases make scan-trace-test
step pin-table-cases make pin-table-test
step mask-list-cases make mask-list-test
step view-check-cases make views-test views-model-test
step correlation-cases make timing-correlation-test
step gate-reset-proof make ci-gate-reset
step ingest-unit make ci-update-path
step register-unit make ci-units
step cancel-unit make ci-cancel-unit
step two-lane-units make ci-two-lane-units
step function make ci-function
step function-rcal2 make ci-function BLOCK=rcal2
step synthesis make synth
step cell-list-synthesis make cells-check
step placement make ci-place
step floorplan-and-scan make check-floorplan
step utilization make utilization
step cell-list-placement make ci-cells-placed
step equivalence make equivalence-place
step signoff-early make ci-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
