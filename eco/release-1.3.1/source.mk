# Release 1.3.1 sources and their testbench runs
#
# make eco-source        copies rtl/, tb/, model/ and tests/ to build/eco/source and applies eco/*.patch
# make eco-bench         every run of the patched testbench on the patched RTL, in both simulators
# make eco-bench-one ECO_RUN=cancel
# make eco-bench-four-state  the same runs in the four-state simulator
# make eco-cancel-on-1.3 the CANCEL runs on release 1.3's RTL, where each must fail
# make eco-units         the patched unit tests: register file, start path, update path and CANCEL
# make eco-cancel-cases  the CANCEL unit test on each faulty RTL case, where each must fail

ECO_SOURCE_DIR := $(BUILD)/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/* tests/*.sv tests/*.sh tests/cases/*.patch))
ECO_PATCHED := $(ECO_SOURCE_DIR)/.patched

eco_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("eco/design.json")); print(" ".join($(1)))')
ECO_RTL_FILES := $(call eco_field,d["files"])

.PHONY: eco-source eco-bench eco-bench-one eco-bench-four-state eco-cancel-on-1.3 eco-units eco-cancel-cases

eco-source: $(ECO_PATCHED)

# A hunk must apply exactly, without fuzz: the patch was written against the
# frozen files, so any offset means that they changed.
$(ECO_PATCHED): $(call content,$(ECO_PATCHES) $(ECO_ORIGINALS))
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model tests $(ECO_SOURCE_DIR)/
	for patch_file in $(ECO_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) -i $(abspath $$patch_file) \
	        > $(ECO_SOURCE_DIR)/patch.log 2>&1 \
	        && ! grep -q "offset\|fuzz" $(ECO_SOURCE_DIR)/patch.log \
	        || { cat $(ECO_SOURCE_DIR)/patch.log; echo "$$patch_file does not apply to the frozen sources"; exit 1; }; \
	done
	touch $@

$(sort $(addprefix $(ECO_SOURCE_DIR)/,$(ECO_ORIGINALS)) $(ECO_RTL_FILES)): $(ECO_PATCHED) ;

# Top-level testbench
# The recipes of tb/bench.mk run again with the patched sources and a build
# folder of their own. The CANCEL cases run at the end of held and
# held_timing, because sign-off takes at most twelve runs, and cancel and
# cancel_timing run them alone.
ECO_BENCH_DIR := $(BUILD)/eco/tb
ECO_HELD_RUNS := held held_timing held_events
ECO_CANCEL_RUNS := cancel cancel_timing
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_HELD_RUNS) $(ECO_CANCEL_RUNS)
eco_bench_sources = $(ECO_SOURCE_DIR)/model/rcal_model_pkg.sv $(ECO_SOURCE_DIR)/tb/rcal_tb_pkg.sv \
    $(ECO_SOURCE_DIR)/tb/models/fakeram_256x128.sv $(ECO_SOURCE_DIR)/tb/models/ICGx1_ASAP7_75t_R.sv \
    $(1) $(ECO_SOURCE_DIR)/tb/tb_rcal.sv
ECO_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(2) BENCH_SOURCES="$(call eco_bench_sources,$(1))"

eco-bench: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(ECO_RTL_FILES),$(ECO_BENCH_DIR)) bench BENCH_RUNS="$(ECO_BENCH_RUNS)"
	@$(call ECO_BENCH,$(ECO_RTL_FILES),$(ECO_BENCH_DIR)) bench-four-state BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-bench-one: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(ECO_RTL_FILES),$(ECO_BENCH_DIR)) bench-one RUN=$(ECO_RUN)

eco-bench-four-state: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(ECO_RTL_FILES),$(ECO_BENCH_DIR)) bench-four-state BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Release 1.3 has no CANCEL, so each CANCEL run must end in BENCH FAIL there,
# on the testbench's own checks. A crash, the watchdog or a missing verdict
# does not count.
ECO_OLD_DIR := $(BUILD)/eco/tb-1.3

eco-cancel-on-1.3: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(RTL_FILES),$(ECO_OLD_DIR)) $(ECO_OLD_DIR)/obj/$(BENCH_TOP)
	@failed=0; for run in $(ECO_CANCEL_RUNS); do \
	    $(call ECO_BENCH,$(RTL_FILES),$(ECO_OLD_DIR)) bench-one RUN=$$run BENCH_NO_BUILD=1 && status=0 || status=$$?; \
	    log=$(ECO_OLD_DIR)/runs/$$run.log; \
	    if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH FAIL watchdog" $$log \
	        && ! grep -q "%Error\|Assertion failed" $$log; then \
	        grep -m 3 "ERROR" $$log | sed 's/^/    /'; echo "$$run: fails on release 1.3 as it must"; \
	    else echo "$$run: did not fail on the testbench's own checks, log in $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Unit tests
# The patched copies run from the patched tree, which holds its own copy of
# the runner, of rtl/ and of the faulty cases.
ECO_UNITS := register_tb held_start_tb update_path_tb cancel_tb
ECO_CANCEL_CASES := cancel_ignores_byte_strobe cancel_at_both_edges cancel_raises_refused \
    cancel_blocks_begin_cycle cancel_config_version_2 cancel_clears_running_update cancel_ignored
eco_units_run = BUILD=$(abspath $(BUILD))/eco/units $(ECO_SOURCE_DIR)/tests/run_units.sh

eco-units: $(ECO_PATCHED)
	@failed=0; for bench in $(ECO_UNITS); do $(eco_units_run) $$bench || failed=$$((failed + 1)); done; \
	test $$failed -eq 0

# A case counts only where one of the testbench's own checks failed, not
# where the run crashed or met its watchdog.
eco-cancel-cases: $(ECO_PATCHED)
	@failed=0; for name in $(ECO_CANCEL_CASES); do \
	    log=$(abspath $(BUILD))/eco/units/cancel_tb-$$name/run.log; \
	    $(eco_units_run) cancel_tb --expect-fail --patch $(abspath $(ECO_SOURCE_DIR))/tests/cases/$$name.patch \
	        && grep -q "^FAIL [0-9]" $$log && ! grep -q "watchdog" $$log \
	        || { echo "$$name: not failed by a check, log in $$log"; failed=$$((failed + 1)); }; \
	done; test $$failed -eq 0
