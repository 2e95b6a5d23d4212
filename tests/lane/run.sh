#!/usr/bin/env bash
# Lane unit test against the bit-exact model, built and run in Verilator.
# With --corrupt N it flips one expected bit of group N and passes only if the bench fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LANE_OUT:-$root/build/lane}
seed=${SEED:-1}
corrupt=()
if [[ ${1:-} == --corrupt ]]; then
  corrupt=(--corrupt "$2")
  out=$out/corrupt
fi
mkdir -p "$out"
export TMPDIR=/tmp

python3 "$root/tests/lane/lane_model.py" --out "$out/vectors" --seed "$seed" "${corrupt[@]}" > "$out/model.log"
groups=$(sed -n 's/^GROUPS //p' "$out/model.log")

sources=(tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/lane_pkg.sv rtl/mult18.sv rtl/recip.sv
         rtl/lane_seq.sv rtl/lane_slice.sv rtl/lane_core.sv rtl/lane.sv tests/lane/lane_tb_gate.sv
         tests/lane/lane_tb.sv)
verilator --binary --timing -Wno-fatal -j 4 --top-module lane_tb -Mdir "$out/sim" -o lane_tb \
  "${sources[@]/#/$root/}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
"$out/sim/lane_tb" +vectors="$out/vectors" +groups="$groups" +verilator+seed+"$seed" > "$out/sim.log" 2>&1 || status=$?
last=$(grep '^BENCH' "$out/sim.log" | tail -n 1 || true)
grep '^lane:' "$out/sim.log" || true

if [[ ${#corrupt[@]} -eq 0 ]]; then
  [[ $status -eq 0 && $last == "BENCH PASS" ]] || { tail -5 "$out/sim.log"; echo "lane test failed"; exit 1; }
  echo "lane test passed"
else
  [[ $status -ne 0 && $last == "BENCH FAIL" ]] || { echo "the corrupted run was not caught"; exit 1; }
  echo "lane test caught the corrupted group ${corrupt[1]}"
fi
