# Continuous integration: the checks of every landing, in about twenty minutes

CI_JOBS ?= 8
PLACED_DEF := $(FLOW_DIR)/8_detail_place.def

.PHONY: ci ci-function ci-function-frozen ci-update-path ci-gate-reset ci-early ci-cells-placed ci-units ci-cancel-unit

ci:
	bash scripts/ci_steps.sh

# Sign-off's function group on the sources: lock, design, bench, coverage and
# mutants on the ECO's patched copy, which is the release's RTL, and the
# bench on the frozen RTL of the routed layouts that the ECO starts from
ci-function: eco-source
	signoff run signoff/$(BLOCK)_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out $(BUILD)/signoff-function

ci-function-frozen:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff-function-frozen

# Ingest, bank and gather unit test, on the RTL and on its patched cases
ci-update-path:
	BUILD=$(BUILD)/units tests/run_units.sh update_path_tb
	BUILD=$(BUILD)/units tests/run_units.sh update_path_tb --expect-fail --patch tests/cases/ingest_pairing_any_group.patch
	BUILD=$(BUILD)/units tests/run_units.sh update_path_tb --expect-fail \
	    --patch tests/cases/ingest_held_gate_open_after_reset.patch

# The register file's unit test, and the start path from the registers to
# gather on the RTL and on its patched cases
HELD_START_CASES := gather_settings_copied_late gather_settings_copied_early gather_running_ends_late \
    gather_held_start_kept_after_begin regs_start_sees_clk_reset_late regs_start_kept_through_clk_reset

# The hold exceptions' checks (tests/crossing_hold_checks.sv) must have
# checked loads of both words and the request's use in the register file's
# test and in the two-lane wait test, whose aclk comes through clkrst, and
# each of their faulty cases must fail on a check of theirs.
CROSSING_HOLD_CASES := regs_data_cleared_after_command regs_bridge_done_before_read_word \
    regs_bridge_request_loaded_late regs_bridge_request_held_after_ack
CROSSING_HOLD_COUNTS := "request: [1-9][0-9]* loads" "read: [1-9][0-9]* loads" "request use: [1-9][0-9]* cycles"

ci-units:
	BUILD=$(BUILD)/units tests/run_units.sh register_tb
	BUILD=$(BUILD)/units tests/run_units.sh two_lane_wait_tb +verilator+error+limit+100000
	for log in register_tb/run.log two_lane_wait_tb/run__verilator_error_limit_100000.log; do \
	  for word in $(CROSSING_HOLD_COUNTS); do \
	    grep -q "^CROSSING HOLD $$word checked" $(BUILD)/units/$$log \
	        || { echo "$$log: no CROSSING HOLD $$word checked"; exit 1; }; \
	  done; \
	done
	for name in $(CROSSING_HOLD_CASES); do \
	  BUILD=$(BUILD)/units tests/run_units.sh register_tb --expect-fail --patch tests/cases/$$name.patch || exit 1; \
	  grep -q "FAIL crossing hold" $(BUILD)/units/register_tb-$$name/run.log \
	      || { echo "register_tb on $$name: no crossing hold check failed"; exit 1; }; \
	done
	BUILD=$(BUILD)/units tests/run_units.sh two_lane_wait_tb --expect-fail \
	    --patch tests/cases/regs_bridge_done_before_read_word.patch +verilator+error+limit+100000
	grep -q "FAIL crossing hold" $(BUILD)/units/two_lane_wait_tb-regs_bridge_done_before_read_word/run*.log \
	    || { echo "two_lane_wait_tb on regs_bridge_done_before_read_word: no crossing hold check failed"; exit 1; }
	BUILD=$(BUILD)/units tests/run_units.sh held_start_tb
	for name in $(HELD_START_CASES); do \
	  BUILD=$(BUILD)/units tests/run_units.sh held_start_tb --expect-fail --patch tests/cases/$$name.patch || exit 1; \
	done

# CTRL.CANCEL from the register file through the bridge to gather, on the
# RTL and on each faulty case, UNIT_JOBS builds at a time. A case counts only
# where one of the testbench's own checks failed, not where the run crashed
# or met its watchdog.
UNIT_JOBS ?= 4
CANCEL_CASES := $(basename $(notdir $(wildcard tests/cases/cancel_*.patch)))
CANCEL_CASE_RUNS := $(addprefix cancel-case-,$(CANCEL_CASES))
.PHONY: cancel-unit-rtl $(CANCEL_CASE_RUNS)

ci-cancel-unit:
	test -n "$(CANCEL_CASES)"
	$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) --output-sync=target cancel-unit-rtl $(CANCEL_CASE_RUNS)
	@echo "cancel unit test: PASS on the RTL, $(words $(CANCEL_CASES)) faulty cases caught"

cancel-unit-rtl:
	BUILD=$(BUILD)/units tests/run_units.sh cancel_tb

$(CANCEL_CASE_RUNS): cancel-case-%:
	@log=$(BUILD)/units/cancel_tb-$*/run.log; \
	BUILD=$(BUILD)/units tests/run_units.sh cancel_tb --expect-fail --patch tests/cases/$*.patch \
	    && grep -q "^FAIL [0-9]" $$log && ! grep -q "watchdog" $$log \
	    || { echo "$*: not failed by a check, log in $$log"; exit 1; }

# Clock gate enables in reset, on the RTL and its patched cases
ci-gate-reset: gate-reset-check-test

# Constraints and taps of the placed layout, in both modes at every corner
ci-early: $(PLACED_DEF)
	signoff run signoff/$(BLOCK).toml --early $(PLACED_DEF) -j $(CI_JOBS) --out $(BUILD)/signoff-early

ci-cells-placed: $(PLACED_DEF)
	$(MAKE) cells-check CELLS_DESIGN=$(PLACED_DEF)
