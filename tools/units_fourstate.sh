#!/usr/bin/env bash
# Runs a unit testbench of tests/run_units.sh in poppy, four-state from X, or
# from a random start state with "random":
#   tools/units_fourstate.sh TESTBENCH [random] [PLUSARGS...]
# The bench compares with !==, so an X on a checked output fails it.
set -euo pipefail

cd "$(dirname "$0")/.."

bench=$1
shift
start=()
if [[ ${1:-} == random ]]; then
  start=(-initreg "random:${SEED:-1}")
  shift
fi

mapfile -t sources < <(tests/run_units.sh "$bench" --sources)
for index in "${!sources[@]}"; do
  [[ ${sources[$index]} == /* ]] || sources[$index]=$PWD/${sources[$index]}
done
build=${BUILD:-build/units}/$bench-fourstate
mkdir -p "$build"
log="$build/run${start:+_random}.log"

status=0
TMPDIR=/tmp timeout 900 poppy sim "${sources[@]}" --top "$bench" --seed "${SEED:-1}" --threads 2 \
  "${start[@]}" "$@" > "$log" 2>&1 || status=$?
last=$(grep "^BENCH" "$log" | tail -n 1 || true)

if [[ $status -eq 0 && $last == "BENCH PASS" ]]; then
  echo "PASS $bench four-state ${start[*]} $*"
  exit 0
fi
tail -n 20 "$log"
echo "FAIL $bench four-state ${start[*]} $*"
exit 1
