# Hand-off views of the final layout, and their read-back checks

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
# the layout that the views are written from
VIEWS_FLOW_DIR ?= $(FLOW_DIR)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS ?= L R SL
PYTHON_EXE ?= python3
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_READER ?= openroad
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
# Cell name of every view. rcal2 is built from the RTL module rcal, and its
# views name the cell rcal2, so that one SoC can hold both blocks.
VIEWS_CELL ?= $(BLOCK)
VIEWS_PREFIX := $(VIEWS_DIR)/$(VIEWS_CELL)

# Kit views, by corner
VIEWS_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS := $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram_256x128.lef
views_cell_libs = $(foreach flavour,$(VT_FLAVOURS),$(foreach family,AO_$(flavour)VT_$(1)_nldm_211120.lib.gz \
                      INVBUF_$(flavour)VT_$(1)_nldm_220122.lib.gz OA_$(flavour)VT_$(1)_nldm_211120.lib.gz \
                      SIMPLE_$(flavour)VT_$(1)_nldm_211120.lib.gz SEQ_$(flavour)VT_$(1)_nldm_220123.lib, \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

VIEWS_FINAL := $(VIEWS_FLOW_DIR)/final.odb
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_PREFIX)_$(mode).sdc)
VIEWS_ALL := $(VIEWS_PREFIX).gds $(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v $(VIEWS_PREFIX)_pg.v $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)
VIEWS_CHECKS := $(VIEWS_DIR)/reports/check_views.txt $(VIEWS_DIR)/reports/check_views_pg.txt \
                $(VIEWS_DIR)/reports/check_layout.txt \
                $(foreach check,func_ss func_tt func_ff shift_ss,$(VIEWS_DIR)/reports/check_$(check).txt) \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/model_$(corner).txt)

# One session of the router on the final database; the log stays in logs/
views_session = @test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }; \
    mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/reports; \
    echo "views: $(2)"; \
    TMPDIR=/tmp VIEWS_DIR=$(VIEWS_DIR) VIEWS_CELL=$(VIEWS_CELL) FLOW_DIR=$(VIEWS_FLOW_DIR) $(3) \
    $(PNR) -exit -no_splash -threads $(VIEWS_THREADS) -log $(VIEWS_DIR)/logs/$(2).log $(1) > /dev/null 2>&1 \
    || { tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }

.PHONY: handoff views views-check views-test views-model-test views-clean

handoff: views views-check
views: $(VIEWS_ALL) $(VIEWS_DIR)/cells/final_cells.txt $(VIEWS_DIR)/cells/approved_cells.py $(VIEWS_DIR)/spares.txt
views-check: $(VIEWS_CHECKS)
	@cat $^

# GDS, as the flow merged it, with the top cell renamed where the cell
# name differs from the module's
$(VIEWS_PREFIX).gds: $(VIEWS_FLOW_DIR)/final.gds flow/views_gds.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) flow/views_gds.py $< --cell $(VIEWS_CELL) --out $@

# Approved-cell report of the routed layout, and the script that derives the list
$(VIEWS_DIR)/cells/final_cells.txt: $(VIEWS_FLOW_DIR)/final.def scripts/approved_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" check $< \
	    --macro fakeram_256x128 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(VIEWS_DIR)/cells/approved_cells.py: scripts/approved_cells.py
	@mkdir -p $(@D)
	cp $< $@

# Map of the spare cells for a later metal fix, with the spare check's
# verdict in its header. A layout without spares gets a map without rows.
VIEWS_SPARE_SETTINGS ?= $(FLOW_SETTINGS)
VIEWS_SPARE_CHECK = $(PYTHON) scripts/spare_check.py --lef $(VIEWS_CELL_LEFS) \
    --approved $(CELLS_DIR)/approved.txt

$(VIEWS_DIR)/spares.txt: $(VIEWS_FLOW_DIR)/final.def scripts/spare_check.py $(VIEWS_SPARE_SETTINGS) $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(VIEWS_DIR)/reports
	@status=0; $(VIEWS_SPARE_CHECK) $< --settings $(VIEWS_SPARE_SETTINGS) --map $@.new > $(VIEWS_DIR)/reports/spares.txt || status=$$?; \
	    grep -E '^(PASS|FAIL|ERROR)' $(VIEWS_DIR)/reports/spares.txt; \
	    if [ $$status -gt 1 ]; then rm -f $@.new; exit 1; fi
	@mv $@.new $@

# Abstract and netlists
$(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v $(VIEWS_PREFIX)_pg.v $(VIEWS_DIR)/reports/abstract.txt &: \
        $(VIEWS_FINAL) flow/views_abstract.tcl flow/views_names.tcl flow/views_cell.tcl $(FLOW_SETTINGS)
	$(call views_session,flow/views_abstract.tcl,abstract)

# Parasitics and timing model, one session a corner, each with that corner's
# libraries alone and without the inputs' driving cells
$(VIEWS_PREFIX)_%.lib $(VIEWS_PREFIX)_%.spef $(VIEWS_DIR)/reports/timing_%.txt: $(VIEWS_FINAL) flow/views_corner.tcl \
        flow/views_names.tcl flow/views_cell.tcl flow/views_model_guard.tcl $(FLOW_SETTINGS) constraints/func.sdc
	$(call views_session,flow/views_corner.tcl,corner_$*,VIEWS_CORNER=$* VIEWS_SDC=constraints/func.sdc)

# Constraints of each mode, with the budgets placed on the slow corner's tree
$(VIEWS_PREFIX)_%.sdc: $(VIEWS_FINAL) $(VIEWS_PREFIX)_ss.spef flow/views_sdc.tcl flow/views_cell.tcl $(FLOW_SETTINGS) constraints/%.sdc
	$(call views_session,flow/views_sdc.tcl,sdc_$*,VIEWS_MODE=$* VIEWS_SDC=constraints/$*.sdc VIEWS_SPEF=$(VIEWS_PREFIX)_ss.spef)

# Read-back checks
# The views are read in OpenROAD, as the SoC will read them, and each check
# writes its verdict lines to reports/ only when it passes.
VIEWS_PIN_CHECK = VIEWS_TOP=$(1) VIEWS_LEF=$(2) VIEWS_LIBS="$(3)" VIEWS_NETLIST=$(4) VIEWS_COUNTS=$(5) VIEWS_POWER_AWARE=$(6) \
    VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_CELL_LIBS="$(call views_cell_libs,SS)" \
    VIEWS_SIGNAL_LAYERS="M1 M2 M3 M4 M5 M6 M7" VIEWS_SUPPLY_LAYER=M9 TMPDIR=/tmp \
    $(VIEWS_READER) -exit -no_splash -threads $(VIEWS_THREADS) scripts/check_views.tcl
VIEWS_TIMING_CHECK = VIEWS_TOP=$(1) VIEWS_NETLIST=$(2) VIEWS_SPEF=$(3) VIEWS_SDC=$(4) VIEWS_OUT=$(5) \
    VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
    VIEWS_CELL_LIBS="$(call views_cell_libs,$(6))" TMPDIR=/tmp \
    $(VIEWS_READER) -exit -no_splash -threads $(VIEWS_THREADS) -log $(5)/session.log scripts/check_views_timing.tcl
VIEWS_LAYOUT_CHECK = $(PYTHON_EXE) scripts/check_views.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

$(VIEWS_DIR)/reports/check_views.txt: $(VIEWS_PREFIX).lef $(VIEWS_LIBS) $(VIEWS_PREFIX).v $(VIEWS_DIR)/reports/abstract.txt \
        scripts/check_views.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: check of the pins"
	@$(call VIEWS_PIN_CHECK,$(VIEWS_CELL),$(VIEWS_PREFIX).lef,$(VIEWS_LIBS),$(VIEWS_PREFIX).v,$(VIEWS_DIR)/reports/abstract.txt,0) \
	    > $(VIEWS_DIR)/logs/check_views.log 2>&1 || { grep '^views\|^Error' $(VIEWS_DIR)/logs/check_views.log; exit 1; }
	@grep '^views' $(VIEWS_DIR)/logs/check_views.log > $@

$(VIEWS_DIR)/reports/check_views_pg.txt: $(VIEWS_PREFIX).lef $(VIEWS_LIBS) $(VIEWS_PREFIX)_pg.v $(VIEWS_DIR)/reports/abstract.txt \
        scripts/check_views.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: check of the pins and supplies of the power-aware netlist"
	@$(call VIEWS_PIN_CHECK,$(VIEWS_CELL),$(VIEWS_PREFIX).lef,$(VIEWS_LIBS),$(VIEWS_PREFIX)_pg.v,$(VIEWS_DIR)/reports/abstract.txt,1) \
	    > $(VIEWS_DIR)/logs/check_views_pg.log 2>&1 || { grep '^views\|^Error' $(VIEWS_DIR)/logs/check_views_pg.log; exit 1; }
	@grep '^views' $(VIEWS_DIR)/logs/check_views_pg.log > $@

$(VIEWS_DIR)/reports/check_layout.txt: $(VIEWS_PREFIX).gds $(VIEWS_PREFIX).lef $(VIEWS_LIBS) scripts/check_views.py
	@echo "views: check of the GDS and the corners"
	@$(VIEWS_LAYOUT_CHECK) --top $(VIEWS_CELL) --lef $(VIEWS_PREFIX).lef --gds $(VIEWS_PREFIX).gds \
	    $(addprefix --lib ,$(VIEWS_LIBS)) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Netlist, parasitics and constraints read together, as in a timing run of
# the SoC: the functional mode at every corner, and shift at the slow one
$(VIEWS_DIR)/reports/check_%.txt: check_mode = $(firstword $(subst _, ,$*))
$(VIEWS_DIR)/reports/check_%.txt: check_corner = $(lastword $(subst _, ,$*))
$(VIEWS_DIR)/reports/check_%.txt: check_spef = $(VIEWS_PREFIX)_$(check_corner).spef
$(VIEWS_DIR)/reports/check_%.txt: check_sdc = $(VIEWS_PREFIX)_$(check_mode).sdc
$(VIEWS_DIR)/reports/check_%.txt: $(VIEWS_PREFIX).v $(VIEWS_SPEFS) $(VIEWS_SDCS) scripts/check_views_timing.tcl
	@rm -rf $(VIEWS_DIR)/check/$*
	@mkdir -p $(VIEWS_DIR)/check/$*
	@echo "views: check of $(check_mode) timing at $(check_corner)"
	@$(call VIEWS_TIMING_CHECK,$(VIEWS_CELL),$(VIEWS_PREFIX).v,$(check_spef),$(check_sdc),$(VIEWS_DIR)/check/$*,$(call upper,$(check_corner))) \
	    > /dev/null 2>&1 || { grep '^views\|^Error' $(VIEWS_DIR)/check/$*/session.log; exit 1; }
	@grep '^views' $(VIEWS_DIR)/check/$*/session.log > $@

# Timing models against flat timing
# Each corner's model is timed under a wrapper and the netlist flat with its
# parasitics, in two sessions under one boundary, and every port's slack is
# compared. The router times both because it wrote the models, so that a
# difference is the model's own and not a second timer's. Where the model is
# optimistic the tolerance is half the 8 ps hold uncertainty, so a model error
# can take at most half of what the SoC keeps for hold at a port. A
# pessimistic model costs the SoC margin but no failure, so it may read up to
# 10 ps worse than flat timing before the check calls the model wrong.
VIEWS_MODEL_TOLERANCE ?= 4
VIEWS_MODEL_PESSIMISM ?= 10
VIEWS_MODEL_SESSION = MODEL_VIEW=$(1) MODEL_TOP=$(2) MODEL_NETLIST=$(3) MODEL_LIB=$(4) MODEL_SPEF=$(5) \
    MODEL_BOUNDARY=$(6) MODEL_FLAT_SDC=$(7) MODEL_LIBS="$(8)" MODEL_OUT=$(9)/$(1).txt TMPDIR=/tmp \
    $(PNR) -exit -no_splash -threads $(VIEWS_THREADS) -log $(9)/$(1).log scripts/model_slacks.tcl
VIEWS_MODEL_SLACKS = @test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }; \
    $(VIEWS_MODEL_SESSION) > /dev/null 2>&1 \
    || { grep -i '^error\|^\[error' $(9)/$(1).log; echo "views: $(1) timing session failed, log in $(9)/$(1).log"; exit 1; }
VIEWS_MODEL_CHECK = $(PYTHON_EXE) scripts/check_model.py --tolerance $(VIEWS_MODEL_TOLERANCE) \
    --pessimism $(VIEWS_MODEL_PESSIMISM)

# The resets are asserted asynchronously and bounded inside the block by a
# maximum delay from the port, which a model cannot carry. The model times
# them as a recovery check behind the clock tree instead, so their
# differences are shown but not judged, and the integration notes give the
# SoC the bound to time them with.
VIEWS_MODEL_RESETS = --not-judged "rst_n=asynchronous reset, bounded by a maximum delay from the port that the model cannot carry" \
    --not-judged "aresetn=asynchronous reset, bounded by a maximum delay from the port that the model cannot carry"

$(VIEWS_DIR)/reports/model_%.txt: $(VIEWS_PREFIX)_%.lib $(VIEWS_PREFIX)_%.spef $(VIEWS_PREFIX).v \
        constraints/model_boundary.sdc constraints/model_flat.sdc scripts/model_slacks.tcl scripts/check_model.py
	@rm -rf $(VIEWS_DIR)/model/$* $@ $(@:.txt=.failed.txt)
	@mkdir -p $(VIEWS_DIR)/model/$* $(VIEWS_DIR)/reports
	@echo "views: timing model against flat timing at $*"
	$(call VIEWS_MODEL_SLACKS,model,$(VIEWS_CELL),$(VIEWS_PREFIX).v,$(VIEWS_PREFIX)_$*.lib,,constraints/model_boundary.sdc,,$(call views_cell_libs,$(call upper,$*)),$(VIEWS_DIR)/model/$*)
	$(call VIEWS_MODEL_SLACKS,flat,$(VIEWS_CELL),$(VIEWS_PREFIX).v,,$(VIEWS_PREFIX)_$*.spef,constraints/model_boundary.sdc,constraints/model_flat.sdc,$(call views_cell_libs,$(call upper,$*)),$(VIEWS_DIR)/model/$*)
	@$(VIEWS_MODEL_CHECK) $(VIEWS_MODEL_RESETS) --model $(VIEWS_DIR)/model/$*/model.txt --flat $(VIEWS_DIR)/model/$*/flat.txt \
	    --title "$(VIEWS_CELL)_$*.lib against $(VIEWS_CELL).v with $(VIEWS_CELL)_$*.spef" > $(VIEWS_DIR)/model/$*/compare.txt \
	    || { cp $(VIEWS_DIR)/model/$*/compare.txt $(@:.txt=.failed.txt); grep '^model' $(@:.txt=.failed.txt); exit 1; }
	@grep '^model' $(VIEWS_DIR)/model/$*/compare.txt > $@

# The checks on small cases: each must pass the clean case, and fail the
# others for their own reason
blk := tests/cases/views_blk
VIEWS_TEST_DIR := $(VIEWS_DIR)/test
views_case = status=0; $(1) > $(VIEWS_TEST_DIR)/$(2).log 2>&1 || status=$$?; \
    if [ $$status -ne $(3) ] || ! grep -q "$(4)" $(VIEWS_TEST_DIR)/$(2).log; then \
        grep '^views\|^Error' $(VIEWS_TEST_DIR)/$(2).log; echo "views-test: $(2) gave exit $$status, expected $(3)"; exit 1; \
    fi; echo "views-test: $(2) exit $$status as expected"
blk_pins = $(call VIEWS_PIN_CHECK,blk,$(blk)$(1).lef,$(2),$(blk).v,$(blk)$(3).txt,0)
blk_netlist = $(call VIEWS_PIN_CHECK,blk,$(blk).lef,$(blk)_ss.lib,$(1),$(blk)$(2).txt,$(3))
blk_timing = $(call VIEWS_TIMING_CHECK,blk,$(blk).v,$(blk)$(1).spef,$(blk)$(2).sdc,$(VIEWS_TEST_DIR)/$(3),SS)
blk_timing_in = $(call VIEWS_TIMING_CHECK,blk,$(blk).v,$(1),$(2),$(VIEWS_TEST_DIR)/$(3),SS)
# The model's inputs as a corner session loads them, here at SS
blk_model_inputs = GUARD_CORNER=SS GUARD_DRIVEN=$(1) GUARD_LIBS="$(call views_cell_libs,SS) $(2)" TMPDIR=/tmp \
    $(PNR) -exit -no_splash tests/cases/views_model_guard_blk.tcl

views-test:
	@rm -rf $(VIEWS_TEST_DIR)
	@mkdir -p $(addprefix $(VIEWS_TEST_DIR)/timing_,pass partial unmatched other_design other_current_design)
	@sed 's/^module blk /module blk_top /' $(blk).v > $(VIEWS_TEST_DIR)/blk_other_module.v
	@sed '/ drive /s/\.VSS(VSS)/.VSS(VDD)/' $(blk)_pg.v > $(VIEWS_TEST_DIR)/blk_pg_stray.v
	@sed 's/^\*DESIGN "blk"/*DESIGN "rcal"/' $(blk).spef > $(VIEWS_TEST_DIR)/blk_other_design.spef
	@{ echo "current_design rcal"; cat $(blk).sdc; } > $(VIEWS_TEST_DIR)/blk_other_current_design.sdc
	@sed -E 's/^(MACRO|END) blk$$/\1 blk2/' $(blk).lef > $(VIEWS_TEST_DIR)/blk2.lef
	@$(call views_case,$(call blk_pins,,$(blk)_ss.lib $(blk)_ff.lib,_counts),pins_pass,0,views: PASS)
	@$(call views_case,$(call blk_pins,_bad_layers,$(blk)_ss.lib,_counts),pins_bad_layers,1,signal pin y has shapes on M8)
	@grep -q "signal pin a is on the west edge" $(VIEWS_TEST_DIR)/pins_bad_layers.log
	@grep -q "supply pin VSS has no shape on M9" $(VIEWS_TEST_DIR)/pins_bad_layers.log
	@$(call views_case,$(call blk_pins,_no_y,$(blk)_ss.lib,_counts),pins_missing,1,has 1 pins that the abstract lacks: y)
	@$(call views_case,$(call blk_pins,,$(blk)_renamed_ss.lib,_counts),pins_renamed,1,lacks 1 pins of the abstract: a)
	@$(call views_case,$(call blk_pins,,$(blk)_ss.lib,_counts_wrong),pins_counts,1,netlist has 2 instances)
	@$(call views_case,$(call blk_pins,,$(blk)_ss.lib,_counts_absent),pins_unreadable,1,couldn't open)
	@$(call views_case,$(call blk_netlist,$(VIEWS_TEST_DIR)/blk_other_module.v,_counts,0),pins_other_module,1,defines the modules blk_top$(comma) expected blk alone)
	@$(call views_case,$(call blk_netlist,$(blk)_pg.v,_pg_counts,1),pg_pass,0,views: PASS)
	@grep -q "6 supply pins of cells on VDD, VSS" $(VIEWS_TEST_DIR)/pg_pass.log
	@$(call views_case,$(call blk_netlist,$(VIEWS_TEST_DIR)/blk_pg_stray.v,_pg_counts,1),pg_stray,1,1 supply pins of cells are not on a supply port of their kind: drive/VSS)
	@$(call views_case,$(call blk_netlist,$(blk)_pg.v,_counts,1),pg_counts,1,netlist has 3 instances$(comma) the layout 2 with taps and fillers)
	@$(call views_case,$(call blk_netlist,$(blk)_pg.v,_pg_counts,0),pg_as_plain,1,has 2 pins that the abstract lacks: VDD VSS)
	@$(call views_case,$(call blk_timing,,,timing_pass),timing_pass,0,views: PASS)
	@$(call views_case,$(call blk_timing,_partial,,timing_partial),timing_partial,1,1 unannotated drivers)
	@$(call views_case,$(call blk_timing,,_unmatched,timing_unmatched),timing_unmatched,1,constraints that match nothing)
	@grep -q "unconstrained endpoints" $(VIEWS_TEST_DIR)/timing_unmatched.log
	@$(call views_case,$(call blk_timing_in,$(VIEWS_TEST_DIR)/blk_other_design.spef,$(blk).sdc,timing_other_design),timing_other_design,1,blk_other_design.spef is for the design rcal$(comma) not blk)
	@$(call views_case,$(call blk_timing_in,$(blk).spef,$(VIEWS_TEST_DIR)/blk_other_current_design.sdc,timing_other_current_design),timing_other_current_design,1,sets the current design rcal$(comma) not blk)
	@$(call views_case,$(VIEWS_LAYOUT_CHECK) --top blk --lib $(blk)_ss.lib --lib $(blk)_ff.lib,corners_pass,0,views: PASS)
	@$(call views_case,$(VIEWS_LAYOUT_CHECK) --top blk --lib $(blk)_ff.lib --lib $(blk)_ss.lib,corners_swapped,1,are not slower at)
	@$(PYTHON_EXE) $(blk)_gds.py --out $(VIEWS_TEST_DIR)/blk.gds
	@$(PYTHON_EXE) $(blk)_gds.py --move y --out $(VIEWS_TEST_DIR)/blk_moved.gds
	@$(call views_case,$(VIEWS_LAYOUT_CHECK) --top blk --lef $(blk).lef --gds $(VIEWS_TEST_DIR)/blk.gds,gds_pass,0,views: PASS)
	@$(call views_case,$(VIEWS_LAYOUT_CHECK) --top blk --lef $(blk).lef --gds $(VIEWS_TEST_DIR)/blk_moved.gds,gds_moved,1,labelled in the GDS off their abstract shapes: y)
	@$(call views_case,$(VIEWS_LAYOUT_CHECK) --top rcal --lef $(blk).lef --gds $(VIEWS_TEST_DIR)/blk.gds,gds_other_block,1,has no macro rcal)
	@$(PYTHON_EXE) flow/views_gds.py $(VIEWS_TEST_DIR)/blk.gds --cell blk2 --out $(VIEWS_TEST_DIR)/blk2.gds > /dev/null
	@$(call views_case,$(VIEWS_LAYOUT_CHECK) --top blk2 --lef $(VIEWS_TEST_DIR)/blk2.lef --gds $(VIEWS_TEST_DIR)/blk2.gds,gds_renamed,0,views: PASS)
	@$(call views_case,$(VIEWS_LAYOUT_CHECK) --top blk2 --lef $(VIEWS_TEST_DIR)/blk2.lef --gds $(VIEWS_TEST_DIR)/blk.gds,gds_module_name,1,the GDS has the top cells \['blk'\]$(comma) expected only blk2)
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@$(call views_case,$(call blk_model_inputs,0),model_inputs_pass,0,views: PASS)
	@$(call views_case,$(call blk_model_inputs,1),model_inputs_driven,1,the SS model has 2 driving cells in its constraints)
	@$(call views_case,$(call blk_model_inputs,0,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz),model_inputs_corners,1,the SS model has 1 libraries of another corner loaded)
	@echo "views-test: PASS"

# The model check on a small block with a register at each end and a
# through path: its own model must pass, and copies with the clock-to-output
# or the through arcs 30 ps faster must fail as optimistic
VIEWS_MODEL_TEST_DIR := $(VIEWS_DIR)/test-model
model_blk := tests/cases/model_blk
blk_model_slacks = $(call VIEWS_MODEL_SLACKS,$(1),blk,$(model_blk).v,$(2),$(model_blk).spef,$(model_blk)_boundary.sdc,,$(call views_cell_libs,SS),$(VIEWS_MODEL_TEST_DIR)/$(3))
blk_model_check = $(VIEWS_MODEL_CHECK) --model $(VIEWS_MODEL_TEST_DIR)/$(1) --flat $(VIEWS_MODEL_TEST_DIR)/$(2)
model_case = status=0; $(call blk_model_check,$(1),$(2)) > $(VIEWS_MODEL_TEST_DIR)/$(3).log 2>&1 || status=$$?; \
    if [ $$status -ne $(4) ] || ! grep -q "$(5)" $(VIEWS_MODEL_TEST_DIR)/$(3).log; then \
        grep '^model' $(VIEWS_MODEL_TEST_DIR)/$(3).log; echo "views-model-test: $(3) gave exit $$status, expected $(4)"; exit 1; \
    fi; echo "views-model-test: $(3) exit $$status as expected"

views-model-test:
	@rm -rf $(VIEWS_MODEL_TEST_DIR)
	@mkdir -p $(VIEWS_MODEL_TEST_DIR)/pass $(VIEWS_MODEL_TEST_DIR)/edited $(VIEWS_MODEL_TEST_DIR)/edited_through
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@MODEL_LIBS="$(call views_cell_libs,SS)" MODEL_OUT=$(VIEWS_MODEL_TEST_DIR)/blk_ss.lib TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -log $(VIEWS_MODEL_TEST_DIR)/write.log $(model_blk)_write.tcl > /dev/null 2>&1 \
	    || { tail -n 5 $(VIEWS_MODEL_TEST_DIR)/write.log; exit 1; }
	@$(PYTHON_EXE) tests/cases/model_arc_edit.py --pin y --shift -30 \
	    $(VIEWS_MODEL_TEST_DIR)/blk_ss.lib $(VIEWS_MODEL_TEST_DIR)/blk_ss_edited.lib
	@$(PYTHON_EXE) tests/cases/model_arc_edit.py --pin z --shift -30 \
	    $(VIEWS_MODEL_TEST_DIR)/blk_ss.lib $(VIEWS_MODEL_TEST_DIR)/blk_ss_edited_through.lib
	$(call blk_model_slacks,flat,,pass)
	$(call blk_model_slacks,model,$(VIEWS_MODEL_TEST_DIR)/blk_ss.lib,pass)
	$(call blk_model_slacks,model,$(VIEWS_MODEL_TEST_DIR)/blk_ss_edited.lib,edited)
	$(call blk_model_slacks,model,$(VIEWS_MODEL_TEST_DIR)/blk_ss_edited_through.lib,edited_through)
	@head -n -2 $(VIEWS_MODEL_TEST_DIR)/pass/flat.txt > $(VIEWS_MODEL_TEST_DIR)/flat_missing.txt
	@echo "# end" >> $(VIEWS_MODEL_TEST_DIR)/flat_missing.txt
	@head -n -1 $(VIEWS_MODEL_TEST_DIR)/pass/flat.txt > $(VIEWS_MODEL_TEST_DIR)/flat_short.txt
	@sed 's/^hold a \([-0-9.]*\)/hold a \1ps/' $(VIEWS_MODEL_TEST_DIR)/pass/flat.txt > $(VIEWS_MODEL_TEST_DIR)/flat_unparsed.txt
	@$(call model_case,pass/model.txt,pass/flat.txt,pass,0,model: PASS)
	@$(call model_case,edited/model.txt,pass/flat.txt,edited,1,max at y: .* model optimistic by 3[0-2]\.)
	@grep -q "min at y: .* model pessimistic by 2[7-9]\." $(VIEWS_MODEL_TEST_DIR)/edited.log
	@$(call model_case,edited_through/model.txt,pass/flat.txt,edited_through,1,through_max at z: .* model optimistic by 3[0-2]\.)
	@$(call model_case,edited/model.txt,pass/flat.txt --not-judged "y=test port",not_judged,0,not judged at y (.*): test port)
	@$(call model_case,pass/model.txt,pass/flat.txt --not-judged "nowhere=test port",not_judged_absent,1,nowhere is listed as not judged but has no timed check)
	@$(call model_case,pass/model.txt,pass/flat.txt --not-judged "y=",not_judged_no_reason,1,needs a port and a reason)
	@$(call model_case,pass/model.txt,flat_missing.txt,port_missing,1,listed in the model slacks only)
	@$(call model_case,pass/model.txt,flat_short.txt,cut_short,1,is cut short)
	@$(call model_case,pass/model.txt,flat_unparsed.txt,unparsed,1,is not a slack: hold a)
	@$(call model_case,pass/model.txt,flat_absent.txt,absent,1,cannot read)
	@mkdir -p $(VIEWS_MODEL_TEST_DIR)/unmatched
	@status=0; $(call VIEWS_MODEL_SESSION,flat,blk,$(model_blk).v,,$(model_blk).spef,$(model_blk)_boundary_unmatched.sdc,,$(call views_cell_libs,SS),$(VIEWS_MODEL_TEST_DIR)/unmatched) \
	    > /dev/null 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q "constraints match nothing, first: .*port 'y_out' not found" $(VIEWS_MODEL_TEST_DIR)/unmatched/flat.log; then \
	        echo "views-model-test: unmatched gave exit $$status, expected a failure"; exit 1; \
	    fi; echo "views-model-test: unmatched exit $$status as expected"
	@echo "views-model-test: PASS"

views-clean:
	rm -rf $(VIEWS_DIR)
