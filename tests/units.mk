# Two-lane unit tests
#
# two_lane_tb runs gather, the smoother, coef and the register file with two
# stand-in lanes, and two_lane_reset_tb and two_lane_wait_tb the whole block
# built with RCAL_LANES=2. Each bench must pass on the RTL, and on each of its faulty RTL
# cases one of its own checks must fail. The error limit lets a bench go on
# to its own checks after an assertion in the RTL has fired. The runs go two
# at a time, each building with two threads.

TWO_LANE_BUILD := $(BUILD)/units-two-lane
TWO_LANE_PLUSARGS := +verilator+error+limit+100000
TWO_LANE_JOBS ?= 2

two_lane_tb_CASES := gather_highest_idle_lane gather_lane_not_reserved gather_freed_lane_waits_for_load \
    smoother_takes_any_result smoother_takes_lowest_valid_lane gather_held_start_after_last_handout \
    gather_cancel_stalls_dispatch
two_lane_reset_tb_CASES := lane_result_kept_through_reset ingest_ready_before_reset_ends \
    regs_write_address_kept_through_reset regs_bridge_events_after_aclk_reset
two_lane_wait_tb_CASES := bank_access_granted_after_one_read bank_access_waits_for_read_stage \
    bank_write_blocked_by_first_read_only

TWO_LANE_BENCHES := two_lane_tb two_lane_reset_tb two_lane_wait_tb
TWO_LANE_PASS := $(addprefix two-lane-pass/,$(TWO_LANE_BENCHES))
TWO_LANE_FAIL := $(foreach bench,$(TWO_LANE_BENCHES),$(addprefix two-lane-fail/$(bench)/,$($(bench)_CASES)))

.PHONY: ci-two-lane-units two-lane-runs $(TWO_LANE_PASS) $(TWO_LANE_FAIL)

ci-two-lane-units:
	$(MAKE) --no-print-directory -j $(TWO_LANE_JOBS) -O two-lane-runs

two-lane-runs: $(TWO_LANE_PASS) $(TWO_LANE_FAIL)

$(TWO_LANE_PASS): two-lane-pass/%:
	BUILD=$(TWO_LANE_BUILD) tests/run_units.sh $* $(TWO_LANE_PLUSARGS)

# A stale log must not stand in for the run's own, so each run clears its logs first.
$(TWO_LANE_FAIL): two-lane-fail/%:
	@bench=$(word 1,$(subst /, ,$*)); name=$(word 2,$(subst /, ,$*)); \
	echo "$$bench on $$name"; \
	rm -f $(TWO_LANE_BUILD)/$$bench-$$name/run*.log; \
	BUILD=$(TWO_LANE_BUILD) tests/run_units.sh $$bench --expect-fail --patch tests/cases/$$name.patch \
	    $(TWO_LANE_PLUSARGS) || exit 1; \
	grep -q "^FAIL [0-9]" $(TWO_LANE_BUILD)/$$bench-$$name/run*.log \
	    || { echo "$$bench on $$name: the run failed, but none of the bench's own checks did"; exit 1; }

# Lane 1 units
#
# paired_groups_tb is an extra bench of rcal2 that sends every group twice,
# so that each lane solves it, and lane_clock_tb runs a lane on its gated
# core clock in lockstep with a copy whose core clock never stops. recip_tb,
# lane_slice_tb and clkrst_tb hold the reciprocal unit, the operand slices
# and the clock gates to their own function, which lane 1's survivors of the
# mutant draw break without changing an output of the block. Each bench
# must pass every run on the RTL, and on each of its faulty RTL cases one run
# must fail on a line of the bench's own that matches the case's pattern.

LANE_ONE_BUILD := $(BUILD)/units-lane-one
LANE_ONE_JOBS ?= 2
LANE_ONE_VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

paired_groups_tb_SOURCES := model/rcal_model_pkg.sv tb/rcal_tb_pkg.sv tb/models/fakeram_256x128.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv $(CLOCK_MUX_MODELS) \
    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_rcal2.json"))["files"]))') \
    tests/paired_groups_tb.sv
paired_groups_tb_DEFINES := -DRCAL_LANES=2
paired_groups_tb_RUNS := +test=odd_reference +test=corners
paired_groups_tb_CASES := lane_one_sweep_energy_slot

lane_clock_tb_SOURCES := model/rcal_model_pkg.sv tb/rcal_tb_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/lane_pkg.sv \
    rtl/clock_gate.sv rtl/mult18.sv rtl/recip.sv rtl/lane_slice.sv rtl/lane_seq.sv rtl/lane_core.sv rtl/lane.sv \
    tests/lane_clock_tb.sv
lane_clock_tb_RUNS := +seed=1 +seed=2 +seed=3
lane_clock_tb_CASES := lane_result_on_core_clock

recip_tb_SOURCES := model/rcal_model_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/recip.sv \
    tests/recip_tb.sv
recip_tb_RUNS := +seed=1 +seed=2
recip_tb_CASES := recip_slot_zero_keeps_mantissa recip_slot_two_loads_while_idle

lane_slice_tb_SOURCES := tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/lane_slice.sv tests/lane_slice_tb.sv
lane_slice_tb_RUNS := +seed=1 +seed=2
lane_slice_tb_CASES := slice_three_top_bit_set

clkrst_tb_SOURCES := tb/models/ICGx1_ASAP7_75t_R.sv $(CLOCK_MUX_MODELS) rtl/reset_sync.sv rtl/clock_gate.sv \
    rtl/clock_mux.sv rtl/clkrst.sv \
    tests/clkrst_tb.sv
clkrst_tb_RUNS := +seed=1 +seed=2
clkrst_tb_CASES := lane_one_core_gate_open aclk_mux_inputs_swapped

lane_one_sweep_energy_slot_EXPECT := ^FAIL [0-9].*coefficient word
lane_result_on_core_clock_EXPECT := ^FAIL [0-9].*lanes differ
recip_slot_zero_keeps_mantissa_EXPECT := ^FAIL [0-9].*slot 0: value
recip_slot_two_loads_while_idle_EXPECT := ^FAIL [0-9].*slot 2: value changed .* while the core was idle
slice_three_top_bit_set_EXPECT := ^FAIL [0-9].*chain 3 slot 4
lane_one_core_gate_open_EXPECT := ^FAIL [0-9].*lane 1 core clock passed
aclk_mux_inputs_swapped_EXPECT := ^FAIL [0-9].*aclk domain clock

LANE_ONE_BENCHES := paired_groups_tb lane_clock_tb recip_tb lane_slice_tb clkrst_tb
LANE_ONE_PASS := $(addprefix lane-one-pass/,$(LANE_ONE_BENCHES))
LANE_ONE_FAIL := $(foreach bench,$(LANE_ONE_BENCHES),$(addprefix lane-one-fail/$(bench)/,$($(bench)_CASES)))

.PHONY: ci-lane-one-units lane-one-runs $(LANE_ONE_PASS) $(LANE_ONE_FAIL)

ci-lane-one-units:
	$(MAKE) --no-print-directory -j $(LANE_ONE_JOBS) -O lane-one-runs

lane-one-runs: $(LANE_ONE_PASS) $(LANE_ONE_FAIL)

# A run passes when its last BENCH line is BENCH PASS and it printed no
# failure line of the bench, the simulator or an assertion.
$(LANE_ONE_PASS): lane-one-pass/%:
	@dir=$(LANE_ONE_BUILD)/$*; mkdir -p $$dir; rm -f $$dir/run*.log; \
	TMPDIR=/tmp $(LANE_ONE_VERILATOR) $($*_DEFINES) --top-module $* --Mdir $$dir -o $* $($*_SOURCES) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; echo "build of $* failed"; exit 1; }; \
	for run in $($*_RUNS); do \
	  log=$$dir/run_$${run#+}.log; \
	  timeout 300 $$dir/$* $$run +period_ns=1.25 > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ] \
	      || grep -q '^FAIL \|BENCH FAIL\|Assertion failed\|%Error' $$log; then \
	    tail -20 $$log; echo "FAIL $* $$run"; exit 1; \
	  fi; \
	  echo "PASS $* $$run"; \
	done

# The case's patch is applied to a copy of rtl/, so a stale build or log must
# not stand in for the run's own: each case clears its folder first.
$(LANE_ONE_FAIL): lane-one-fail/%:
	@bench=$(word 1,$(subst /, ,$*)); name=$(word 2,$(subst /, ,$*)); \
	dir=$(LANE_ONE_BUILD)/$$bench-$$name; rm -rf $$dir; mkdir -p $$dir/source; cp -r rtl $$dir/source/; \
	patch --quiet --no-backup-if-mismatch -d $$dir/source -p1 < tests/cases/$$name.patch \
	    || { echo "patch $$name does not apply"; exit 1; }; \
	sources=$$(for file in $($(word 1,$(subst /, ,$*))_SOURCES); do \
	    case $$file in rtl/*) echo $$dir/source/$$file;; *) echo $$file;; esac; done); \
	TMPDIR=/tmp $(LANE_ONE_VERILATOR) $($(word 1,$(subst /, ,$*))_DEFINES) --top-module $$bench --Mdir $$dir \
	    -o $$bench $$sources > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "build of $$bench on $$name failed"; exit 1; }; \
	for run in $($(word 1,$(subst /, ,$*))_RUNS); do \
	  log=$$dir/run_$${run#+}.log; \
	  timeout 300 $$dir/$$bench $$run +period_ns=1.25 > $$log 2>&1; \
	  if grep -q "$($(word 2,$(subst /, ,$*))_EXPECT)" $$log && [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 3 '^FAIL ' $$log; echo "PASS $$bench on $$name $$run (failed as expected)"; exit 0; \
	  fi; \
	done; \
	echo "FAIL $$bench on $$name: no run failed on the bench's own check"; exit 1
