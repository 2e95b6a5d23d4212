# Two-lane unit tests
#
# two_lane_tb runs gather, the smoother, coef and the register file with two
# stand-in lanes, and two_lane_reset_tb the whole block built with
# RCAL_LANES=2. Each bench must pass on the RTL, and on each of its faulty RTL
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

TWO_LANE_BENCHES := two_lane_tb two_lane_reset_tb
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
