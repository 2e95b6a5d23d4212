# Maltase-RCAL block build
#
# BLOCK=rcal (one lane, the default) or BLOCK=rcal2 (two lanes). Each block
# has its design file, its flow settings over the common ones and its own
# build folder.

BLOCK ?= rcal
DESIGN_JSON := $(if $(filter rcal,$(BLOCK)),design.json,design_$(BLOCK).json)
BLOCK_SETTINGS := $(if $(filter rcal,$(BLOCK)),,flow/settings_$(BLOCK).tcl)
FLOW_SETTINGS := flow/settings.tcl $(BLOCK_SETTINGS)
BUILD ?= $(if $(filter rcal,$(BLOCK)),build,build/$(BLOCK))
PYTHON ?= python3
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS ?= L R SL
export TMPDIR := /tmp
comma := ,

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
TOP := $(call design_field,[d["top"]])
RTL_FILES := $(call design_field,d["files"])
CLOCK_MUX_MODELS := tb/models/AO22x2_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv
CLOCK_PORTS := $(call design_field,[c["port"] for c in d["clocks"]])
RTL_DEFINES := $(call design_field,[f"{name}={value}" for name$(comma) value in d.get("defines"$(comma) {}).items()])
RESET_PORTS := $(call design_field,[r["port"] for r in [d["reset"]] + d.get("more_resets"$(comma) [])])

.PHONY: all synth cells cells-check cells-test signoff
all: synth

# Content stamps
# A rule that lists $(call content,FILES) is redone when those files' content
# changes, not their dates: each stamp is rewritten only when its checksum
# moves, so a checkout or a touch leaves the results standing.
STAMP_DIR := $(BUILD)/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	    if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

.PHONY: FORCE
FORCE:

CELLS_DIR := $(BUILD)/cells

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include tb/bench.mk
-include checks.mk
-include tests/units.mk
-include ci.mk

synth: $(SYNTH_DIR)/$(TOP).v

# Approved cell list
cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/dont_use.txt: $(call content,scripts/approved_cells.py)
	mkdir -p $(CELLS_DIR)
	$(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" list --out $(CELLS_DIR) \
	    > $(CELLS_DIR)/list.log || { cat $(CELLS_DIR)/list.log; exit 1; }
	tail -n 1 $(CELLS_DIR)/list.log

CELLS_DESIGN ?= $(SYNTH_DIR)/$(TOP).v
CELLS_REPORT ?= $(CELLS_DIR)/check_$(notdir $(CELLS_DESIGN)).txt
cells-check:
	mkdir -p $(CELLS_DIR)
	$(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" check $(CELLS_DESIGN) \
	    --top $(TOP) --macro fakeram_256x128 --by-unit --report $(CELLS_REPORT)

# The check must pass the clean case, fail the others for their own reason, and refuse what it cannot read.
CELLS_CHECK = $(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" check --macro fakeram_256x128
cells_case = status=0; $(CELLS_CHECK) tests/cases/$(1) > $(CELLS_DIR)/test/$(1).txt || status=$$?; \
    if [ $$status -ne $(2) ] || ! grep -q "$(3)" $(CELLS_DIR)/test/$(1).txt; then \
        cat $(CELLS_DIR)/test/$(1).txt; echo "cells-test: $(1) gave exit $$status, expected $(2)"; exit 1; \
    fi; echo "cells-test: $(1) exit $$status as expected"

cells-test:
	mkdir -p $(CELLS_DIR)/test
	@$(call cells_case,cells_pass.v,0,PASS: every instance)
	@$(call cells_case,cells_classes.def,0,PASS: every instance)
	@grep -q "^clock-tree buffers and clock gates  *6  *0 " $(CELLS_DIR)/test/cells_classes.def.txt
	@grep -q "^setup repair and port buffers  *6  *0 " $(CELLS_DIR)/test/cells_classes.def.txt
	@$(call cells_case,cells_withdrawn.v,1,5 instances of 5 cells off the approved list among the logic)
	@$(call cells_case,cells_withdrawn.def,1,1 instances of 1 cells off the approved list among the hold buffers)
	@$(call cells_case,cells_clock_off_list.def,1,1 instances of 1 cells off the approved list among the clock-tree)
	@grep -q "^clock-tree buffers and clock gates  *6  *1 " $(CELLS_DIR)/test/cells_clock_off_list.def.txt
	@$(call cells_case,cells_spares.def,0,PASS: every instance)
	@grep -q "^spare cells  *4  *0 " $(CELLS_DIR)/test/cells_spares.def.txt
	@$(call cells_case,cells_spares_withdrawn.def,1,1 instances of 1 cells off the approved list among the spare cells)
	@$(call cells_case,cells_unplaced.def,1,FAIL: 3 instances that no class rule places)
	@$(call cells_case,cells_slvt_heavy.v,1,FAIL: SLVT is 60.00%)
	@$(call cells_case,cells_unreadable.v,2,ERROR: .*cannot read)

# Register census
# Flip-flops, hold multiplexers, clock gates and QN inverters by unit, as a text report,
# a JSON summary and a TSV line per flip-flop for run records.
CENSUS_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CENSUS_NAME ?= $(notdir $(basename $(CENSUS_NETLIST)))
CENSUS_DIR := $(BUILD)/census
CENSUS = $(PYTHON) scripts/register_census.py
# Release 1.1's bars: fewer than 600 flip-flops hold through a multiplexer, and
# every clock gate has registers behind it. CENSUS_BARS= measures without them.
CENSUS_BARS ?= --max-hold 599 --min-gate-flops 1

.PHONY: register-census register-census-test
register-census: $(CENSUS_NETLIST)
	mkdir -p $(CENSUS_DIR)
	$(CENSUS) $(CENSUS_NETLIST) --liberty $(SS_LIBS) $(SRAM_LIBS) --report $(CENSUS_DIR)/$(CENSUS_NAME).txt \
	    --json $(CENSUS_DIR)/$(CENSUS_NAME).json --flops $(CENSUS_DIR)/$(CENSUS_NAME)_flops.tsv $(CENSUS_BARS)
	@head -n 12 $(CENSUS_DIR)/$(CENSUS_NAME).txt

# The small case has three flip-flops: q0 and q1 hold through an AO22 and an OAI22 behind the
# clock gate, q2 sits on clk alone, and only q0's QN inverter feeds its own multiplexer alone.
# The spare case adds a spare cluster, whose flip-flop behind the gate must not count.
census_case = status=0; $(CENSUS) tests/cases/$(1) --liberty $(call ss_libs,R) \
    > $(CENSUS_DIR)/test/$(1).txt 2>&1 || status=$$?; \
    if [ $$status -ne $(2) ] || ! grep -q "$(3)" $(CENSUS_DIR)/test/$(1).txt; then \
        cat $(CENSUS_DIR)/test/$(1).txt; echo "register-census-test: $(1) gave exit $$status, expected $(2)"; exit 1; \
    fi; echo "register-census-test: $(1) exit $$status as expected"
census_bar_case = status=0; $(CENSUS) tests/cases/$(1) --liberty $(call ss_libs,R) $(2) \
    > $(CENSUS_DIR)/test/$(1)_bars.txt 2>&1 || status=$$?; \
    if [ $$status -ne $(3) ] || ! grep -q "$(4)" $(CENSUS_DIR)/test/$(1)_bars.txt; then \
        tail -n 3 $(CENSUS_DIR)/test/$(1)_bars.txt; echo "register-census-test: $(1) with $(2) gave exit $$status, expected $(3)"; exit 1; \
    fi; echo "register-census-test: $(1) with $(2) exit $$status as expected"
census_figure = grep -q "$(2)" $(CENSUS_DIR)/test/$(1).txt \
    || { echo "register-census-test: $(1) lacks '$(2)'"; exit 1; }

register-census-test:
	mkdir -p $(CENSUS_DIR)/test
	@$(call census_case,census_small.v,0,^flip-flops  *3$$)
	@$(call census_figure,census_small.v,^cells  *11  *(physical-only cells left out: 1))
	@$(call census_figure,census_small.v,^with hold mux  *2$$)
	@$(call census_figure,census_small.v,^behind clock gates  *2$$)
	@$(call census_figure,census_small.v,^QN inverters  *2$$)
	@$(call census_figure,census_small.v,^only feed own mux  *1$$)
	@$(call census_figure,census_small.v,^  AO22x1  *1$$)
	@$(call census_figure,census_small.v,^  OAI22x1  *1$$)
	@$(call census_figure,census_small.v,u_clkrst.u_icg (ICGx1_ASAP7_75t_R$(comma) from root clk): 2 flip-flops)
	@$(call census_figure,census_small.v,^  clk: 1 flip-flops)
	@$(call census_figure,census_small.v,^u_core  *8  *2  *2  *2  *2  *1$$)
	@$(call census_case,census_truncated.v,2,ERROR: .*truncated)
	@$(call census_case,census_unknown_cell.v,2,ERROR: 1 cells are in no Liberty file: OAI222x9_ASAP7_75t_R)
	@$(call census_case,census_undriven.v,2,ERROR: flip-flop u_io.q2.* has no driver)
	@$(call census_case,census_unparsed.v,2,ERROR: .*census_unparsed.v:28: unparsed statement)
	@$(call census_bar_case,census_small.v,--max-hold 2 --min-gate-flops 2,0,PASS: 2 flip-flops with a hold multiplexer)
	@$(call census_bar_case,census_small.v,--max-hold 1,1,FAIL: 2 flip-flops hold through a multiplexer$(comma) more than 1)
	@$(call census_bar_case,census_small.v,--min-gate-flops 3,1,FAIL: clock gate u_clkrst.u_icg has 2 flip-flops behind it)
	@$(call census_case,census_spares.v,0,^flip-flops  *3$$)
	@$(call census_figure,census_spares.v,^spare cells  *4 )
	@$(call census_figure,census_spares.v,^spare flip-flops  *1$$)
	@$(call census_figure,census_spares.v,^with hold mux  *2$$)
	@$(call census_figure,census_spares.v,^behind clock gates  *2$$)
	@$(call census_figure,census_spares.v,^spares  *4  *1  *0  *0  *0  *0$$)
	@$(call census_figure,census_spares.v,u_clkrst.u_icg (ICGx1_ASAP7_75t_R$(comma) from root clk): 2 flip-flops)
	@$(call census_figure,census_spares.v,^  gate u_clkrst.u_icg: 1$$)
	@$(call census_bar_case,census_spares.v,--min-gate-flops 3,1,FAIL: clock gate u_clkrst.u_icg has 2 flip-flops behind it)

# Sign-off
# The flow and bench includes extend this target with signoff:: rules of their own, which make runs first.
FINAL_DEF ?= $(BUILD)/flow/final.def
FINAL_GDS ?= $(BUILD)/flow/final.gds
# SIGNOFF_FLAGS=--release applies the release bars, under which no item may be open
SIGNOFF_FLAGS ?=
signoff:: $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) cells-check CELLS_DESIGN=$(FINAL_DEF)
	signoff run signoff/$(BLOCK).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-$(BLOCK)

# The functional ECO on the routed databases
-include eco/change.mk
-include $(filter-out eco/change.mk,$(wildcard eco/*.mk))

# Without a BLOCK on the command line, make signoff goes on to rcal2 once
# rcal has passed, so that one run signs off both blocks. The flow's
# variables that this make exports for rcal are dropped first: left set,
# they built rcal's netlist into rcal's folder with rcal2's settings.
ifeq ($(origin BLOCK),file)
signoff::
	env -u FLOW_DIR -u FLOW_NETLIST -u FLOW_SDC -u FLOW_DONT_USE -u FLOW_THREADS -u FLOW_BLOCK_SETTINGS \
	    -u FLOW_HOOKS -u FLOW_SHIFT_SDC -u FLOW_EXTRACTOR $(MAKE) BLOCK=rcal2 signoff
endif
