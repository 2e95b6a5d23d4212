# Release 1.2 sources and their testbench runs
#
# make eco-source        copies rtl/, tb/, model/ and tests/ to build/eco/source and applies eco/*.patch
# make eco-bench         every run of the patched testbench on the patched RTL, in both simulators
# make eco-bench-one ECO_RUN=held
# make eco-bench-four-state  the same runs in the four-state simulator
# make eco-held-on-1.1   the held-start runs on release 1.1's RTL, where each must fail
# make eco-update-path   the patched ingest, bank and gather unit test
# make eco-register      the patched register file unit test

ECO_SOURCE_DIR := $(BUILD)/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/* tests/*.sv tests/*.sh tests/cases/*.patch))
ECO_PATCHED := $(ECO_SOURCE_DIR)/.patched

eco_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("eco/design.json")); print(" ".join($(1)))')
ECO_RTL_FILES := $(call eco_field,d["files"])

.PHONY: eco-source eco-bench eco-bench-one eco-bench-four-state eco-held-on-1.1 eco-update-path eco-register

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
# folder of their own.
ECO_BENCH_DIR := $(BUILD)/eco/tb
ECO_HELD_RUNS := held held_timing held_events
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_HELD_RUNS)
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

# Release 1.1 refuses a start that meets an update or a swap, so each
# held-start run must end in BENCH FAIL there, on the testbench's own checks.
# A crash, a time-out or a missing verdict does not count.
ECO_OLD_DIR := $(BUILD)/eco/tb-1.1

eco-held-on-1.1: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(RTL_FILES),$(ECO_OLD_DIR)) $(ECO_OLD_DIR)/obj/$(BENCH_TOP)
	@failed=0; for run in $(ECO_HELD_RUNS); do \
	    $(call ECO_BENCH,$(RTL_FILES),$(ECO_OLD_DIR)) bench-one RUN=$$run BENCH_NO_BUILD=1 && status=0 || status=$$?; \
	    log=$(ECO_OLD_DIR)/runs/$$run.log; \
	    if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $$log && ! grep -q "%Error\|Assertion failed" $$log; then \
	        grep -m 3 "ERROR" $$log | sed 's/^/    /'; echo "$$run: fails on release 1.1 as it must"; \
	    else echo "$$run: did not fail on the testbench's own checks, log in $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Unit tests
# The patched copies run from the patched tree, which holds its own copy of
# the runner and of rtl/.
eco-update-path: $(ECO_PATCHED)
	BUILD=$(abspath $(BUILD))/eco/units $(ECO_SOURCE_DIR)/tests/run_units.sh update_path_tb

eco-register: $(ECO_PATCHED)
	BUILD=$(abspath $(BUILD))/eco/units $(ECO_SOURCE_DIR)/tests/run_units.sh register_tb
