# Release 1.2 sources and their testbench runs
#
# make eco-source        copies rtl/, tb/, model/ and tests/ to build/eco/source and applies eco/*.patch
# make eco-bench         every run of the patched testbench on the patched RTL
# make eco-bench-one ECO_RUN=held
# make eco-bench-four-state  the same runs in the four-state simulator

ECO_SOURCE_DIR := $(BUILD)/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/* tests/*.sv tests/*.sh tests/cases/*.patch))
ECO_PATCHED := $(ECO_SOURCE_DIR)/.patched

eco_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("eco/design.json")); print(" ".join($(1)))')
ECO_RTL_FILES := $(call eco_field,d["files"])

.PHONY: eco-source eco-bench eco-bench-one eco-bench-four-state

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
ECO_BENCH_RUNS := $(BENCH_RUNS)
eco_bench_sources = $(ECO_SOURCE_DIR)/model/rcal_model_pkg.sv $(ECO_SOURCE_DIR)/tb/rcal_tb_pkg.sv \
    $(ECO_SOURCE_DIR)/tb/models/fakeram_256x128.sv $(ECO_SOURCE_DIR)/tb/models/ICGx1_ASAP7_75t_R.sv \
    $(1) $(ECO_SOURCE_DIR)/tb/tb_rcal.sv
ECO_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(2) BENCH_SOURCES="$(call eco_bench_sources,$(1))"

eco-bench: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(ECO_RTL_FILES),$(ECO_BENCH_DIR)) bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-bench-one: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(ECO_RTL_FILES),$(ECO_BENCH_DIR)) bench-one RUN=$(ECO_RUN)

eco-bench-four-state: $(ECO_PATCHED)
	@$(call ECO_BENCH,$(ECO_RTL_FILES),$(ECO_BENCH_DIR)) bench-four-state BENCH_RUNS="$(ECO_BENCH_RUNS)"
