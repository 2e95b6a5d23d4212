# Release 2.2: a reset of the clk domain alone clears IRQ_STATUS, made from
# spare cells in metal alone on release 2.1's routed layouts
#
# make eco-source     copies rtl/, tb/, model/ and tests/ to build/eco-source and applies eco/*.patch
# make eco-units      the patched register file and reset unit tests, and their faulty cases
# make eco-layout     the edit on the block's routed layout, in $(BUILD)/eco/flow
# make eco-checks     the own checks of that layout
# make eco-signoff    the start's layout, the ECO, its own checks and its sign-off with signoff/BLOCK_eco.toml
# make signoff        the start's sign-off and then eco-signoff
#
# The Makefile reads this file before the other eco/*.mk, whose rules name
# ECO_EDIT and ECO_RTL_FILES in their prerequisites.

ECO_SOURCE_DIR := build/eco-source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/* tests/*.sv tests/*.sh tests/cases/*.patch))
ECO_PATCHED := $(ECO_SOURCE_DIR)/.patched
ECO_DESIGN_JSON := eco/$(DESIGN_JSON)
ECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')
ECO_EDIT := eco/irq_clear.tcl

.PHONY: eco-source eco-units

eco-source: $(ECO_PATCHED)

# One patched copy serves both blocks, so its stamps stay in build/stamps
# whatever the block: with each block's own stamps, rcal2's first make
# would patch the copy again while rcal's runs read it.
ECO_STAMP_DIR := build/stamps
eco_content = $(patsubst %,$(ECO_STAMP_DIR)/%.sha256,$(1))
ifneq ($(ECO_STAMP_DIR),$(STAMP_DIR))
$(ECO_STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	    if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endif

# A hunk must apply exactly, without fuzz: the patches were written against
# the frozen files, so any offset means that they changed.
$(ECO_PATCHED): $(call eco_content,$(ECO_PATCHES) $(ECO_ORIGINALS))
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

# Unit tests
# The patched copies run from the patched tree, which holds its own copy of
# the runner, of rtl/ and of the faulty cases. Each case must fail one of
# the bench's own checks, not a crash or the watchdog.
ECO_UNITS_BUILD = $(abspath $(BUILD))/eco-units
ECO_UNIT = BUILD=$(ECO_UNITS_BUILD) $(ECO_SOURCE_DIR)/tests/run_units.sh
ECO_LANE_PLUSARGS := +verilator+error+limit+100000
ECO_IRQ_CASES := regs_irq_kept_through_clk_reset regs_irq_cleared_through_clk_reset

eco-units: $(ECO_PATCHED)
	$(ECO_UNIT) register_tb
	$(ECO_UNIT) held_start_tb
	$(ECO_UNIT) cancel_tb
	$(ECO_UNIT) two_lane_reset_tb $(ECO_LANE_PLUSARGS)
	for name in $(ECO_IRQ_CASES); do \
	    case_patch=$(abspath $(ECO_SOURCE_DIR))/tests/cases/$$name.patch; \
	    $(ECO_UNIT) register_tb --expect-fail --patch $$case_patch || exit 1; \
	    grep -q "^BENCH ERROR: .*\(IRQ_STATUS\|read of 00c\)" $(ECO_UNITS_BUILD)/register_tb-$$name/run.log \
	        || { echo "register_tb on $$name: no check of IRQ_STATUS failed"; exit 1; }; \
	    rm -f $(ECO_UNITS_BUILD)/two_lane_reset_tb-$$name/run*.log; \
	    $(ECO_UNIT) two_lane_reset_tb --expect-fail --patch $$case_patch $(ECO_LANE_PLUSARGS) || exit 1; \
	    grep -q "^FAIL [0-9]" $(ECO_UNITS_BUILD)/two_lane_reset_tb-$$name/run*.log \
	        || { echo "two_lane_reset_tb on $$name: none of the bench's own checks failed"; exit 1; }; \
	done

# The synthesis make reads the patched file list as it starts, and keeps
# the units' hierarchy only for files that exist then, so the copy must
# stand before it: made inside it, the copy gave a flat netlist.
eco-synth: $(ECO_PATCHED)

# Sign-off of the ECO: the start's layout, the ECO's synthesis, layout and
# own checks, and the command on the ECO's configuration. make signoff runs
# it after the start's own sign-off.
ECO_SIGNOFF := signoff/$(BLOCK)_eco.toml

.PHONY: eco-signoff
eco-signoff: $(FINAL_DEF) $(FINAL_GDS) eco-synth eco-layout eco-checks
	signoff run $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-$(BLOCK)-eco

signoff:: eco-signoff
	@echo "ECO sign-off of $(BLOCK): done"
