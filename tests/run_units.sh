#!/usr/bin/env bash
# Builds and runs one unit testbench in Verilator.
#   tests/run_units.sh TESTBENCH [--expect-fail] [--patch FILE] [PLUSARGS...]
#   tests/run_units.sh TESTBENCH --sources      lists the bench's source files
# A run passes when its last BENCH line is BENCH PASS. With --expect-fail it
# passes only when the simulation fails, for runs that inject a fault to show
# that a check fires. --patch runs the bench on a copy of rtl/ with a faulty
# change from tests/cases applied.
set -euo pipefail

cd "$(dirname "$0")/.."

bench=$1
shift
expect=pass
if [[ ${1:-} == --expect-fail ]]; then
  expect=fail
  shift
fi
patch_file=
if [[ ${1:-} == --patch ]]; then
  patch_file=$2
  shift 2
fi

defines=()
case $bench in
  smoother_tb)
    sources=(model/rcal_model_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/smoother.sv
             tests/smoother_tb.sv)
    ;;
  estimate_tb)
    sources=(model/rcal_model_pkg.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
             rtl/sram_256x128.sv rtl/clock_gate.sv rtl/coef.sv rtl/apply.sv tests/estimate_tb.sv)
    ;;
  register_tb)
    sources=(tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/sram_256x128.sv
             rtl/clock_gate.sv rtl/reset_sync.sv rtl/coef.sv rtl/regs.sv rtl/regs_bridge.sv
             tests/crossing_hold_checks.sv tests/register_tb.sv)
    ;;
  held_start_tb)
    sources=(tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/sram_256x128.sv
             rtl/clock_gate.sv rtl/reset_sync.sv rtl/coef.sv rtl/regs.sv rtl/regs_bridge.sv rtl/gather.sv
             tests/crossing_hold_checks.sv tests/held_start_tb.sv)
    ;;
  cancel_tb)
    sources=(tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/sram_256x128.sv
             rtl/clock_gate.sv rtl/reset_sync.sv rtl/coef.sv rtl/regs.sv rtl/regs_bridge.sv rtl/gather.sv
             tests/crossing_hold_checks.sv tests/cancel_tb.sv)
    ;;
  update_path_tb)
    sources=(tb/models/fakeram_256x128.sv
             "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/models/AO22x2_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv
             rtl/sram_256x128.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/clkrst.sv
             rtl/ingest.sv rtl/bank.sv rtl/gather.sv tests/update_path_tb.sv)
    ;;
  two_lane_tb)
    sources=(model/rcal_model_pkg.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x2_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv
             rtl/sram_256x128.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/clkrst.sv rtl/coef.sv rtl/regs.sv
             rtl/regs_bridge.sv rtl/gather.sv rtl/smoother.sv tests/crossing_hold_checks.sv tests/two_lane_tb.sv)
    ;;
  two_lane_reset_tb | two_lane_wait_tb)
    sources=(model/rcal_model_pkg.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x2_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv
             rtl/lane_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sram_256x128.sv rtl/clkrst.sv
             rtl/ingest.sv rtl/bank.sv
             rtl/gather.sv rtl/mult18.sv rtl/recip.sv rtl/lane_slice.sv rtl/lane_seq.sv rtl/lane_core.sv rtl/lane.sv
             rtl/smoother.sv rtl/coef.sv rtl/apply.sv rtl/regs.sv rtl/regs_bridge.sv rtl/rcal.sv
             tests/crossing_hold_checks.sv "tests/$bench.sv")
    defines=(-DRCAL_LANES=2)
    ;;
  *)
    echo "unknown testbench $bench" >&2
    exit 2
    ;;
esac

if [[ ${1:-} == --sources ]]; then
  printf '%s\n' "${sources[@]}"
  exit 0
fi

build=${BUILD:-build/units}/$bench
if [[ -n $patch_file ]]; then
  build=$build-$(basename "$patch_file" .patch)
  rm -rf "$build/source"
  mkdir -p "$build/source"
  cp -r rtl "$build/source/"
  patch --quiet --no-backup-if-mismatch -d "$build/source" -p1 < "$patch_file" || {
    echo "patch $patch_file does not apply"
    exit 1
  }
  sources=("${sources[@]/#rtl\//$build/source/rtl/}")
fi
mkdir -p "$build"
export TMPDIR=/tmp

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
  --top-module "$bench" --Mdir "$build" -o "$bench" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "build of $bench failed"
  exit 1
}

name=$(printf '%s' "$*" | tr ' +' '_' )
log="$build/run${name:+_$name}.log"
status=0
timeout 600 "$build/$bench" "$@" > "$log" 2>&1 || status=$?
last=$(grep "^BENCH" "$log" | tail -n 1 || true)

if [[ $expect == pass ]]; then
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    echo "PASS $bench $*"
    exit 0
  fi
  tail -20 "$log"
  echo "FAIL $bench $*"
  exit 1
fi

if [[ $status -ne 0 || $last != "BENCH PASS" ]]; then
  grep -m 3 "^FAIL \|BENCH ERROR\|BENCH FAIL\|Assertion failed\|%Error" "$log" || true
  echo "PASS $bench $* (failed as expected)"
  exit 0
fi
echo "FAIL $bench $* (passed, but a failure was expected)"
exit 1
