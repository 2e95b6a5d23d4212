# Physical flow: one script a stage, each starting from the checkpoint of
# the stage before. PNR, the place-and-route command, comes from the tools'
# make include.

FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FLOW_SDC ?= constraints/func.sdc
FLOW_DONT_USE ?= $(CELLS_DIR)/dont_use.txt
# Placement and routing repeat exactly at a fixed thread count, and both
# blocks are built at this one
FLOW_THREADS ?= 8
FLOW_PYTHON ?= python3
FLOW_BLOCK_SETTINGS := $(BLOCK_SETTINGS)
export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_DONT_USE FLOW_THREADS FLOW_BLOCK_SETTINGS

FLOW_COMMON := flow/common.tcl flow/block_settings.tcl $(FLOW_SETTINGS)

# stage name, script, inputs besides the checkpoint before
define flow_stage
$(FLOW_DIR)/$(1).odb: $(call content,flow/$(2).tcl $(FLOW_COMMON)) $(3)
	@test -n "$$(PNR)" || { echo "PNR is not set: include the tools' make file"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	@echo "flow: $(1)"
	@FLOW_LOG=$(FLOW_DIR)/logs/$(1).log TMPDIR=/tmp \
	    $$(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/$(1).log flow/$(2).tcl \
	    > /dev/null 2>&1 || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_NETLIST) $(call content,$(FLOW_SDC)) $(FLOW_DONT_USE)))
$(eval $(call flow_stage,2_pdn,pdn,$(FLOW_DIR)/1_floorplan.odb))
# The pin table is named in the settings
PIN_TABLE := $(filter-out {},$(shell sed -n 's/^set pin_table //p' $(FLOW_SETTINGS) | tail -n 1))
$(eval $(call flow_stage,3_pins,pins,$(FLOW_DIR)/2_pdn.odb $(call content,$(PIN_TABLE))))
$(eval $(call flow_stage,4_taps,taps,$(FLOW_DIR)/3_pins.odb))
$(eval $(call flow_stage,5_scan_swap,scan_swap,$(FLOW_DIR)/4_taps.odb))
$(eval $(call flow_stage,6_global_place,global_place,$(FLOW_DIR)/5_scan_swap.odb))
$(eval $(call flow_stage,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_global_place.odb))
$(eval $(call flow_stage,7_spares,spares,$(FLOW_DIR)/7_scan_stitch.odb))
$(eval $(call flow_stage,8_detail_place,detail_place,$(FLOW_DIR)/7_spares.odb))

# Stages that write these beside their checkpoints. The scan swap's DEF
# carries the netlist that the starting utilization is measured on.
$(FLOW_DIR)/5_scan_swap.def: $(FLOW_DIR)/5_scan_swap.odb ;
$(FLOW_DIR)/spares.txt: $(FLOW_DIR)/7_spares.odb ;
$(FLOW_DIR)/8_detail_place.def $(FLOW_DIR)/8_detail_place.v $(FLOW_DIR)/spares_placed.txt: $(FLOW_DIR)/8_detail_place.odb ;

$(FLOW_DIR)/place.png: $(FLOW_DIR)/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TMPDIR=/tmp PICTURE_DEF=$(FLOW_DIR)/8_detail_place.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.25 \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	convert $@ -resize 1000x -colors 64 $(FLOW_DIR)/place_small.png

# Cells coloured by unit, from the placed DEF or another one given as UNIT_DEF
UNIT_DEF ?= $(FLOW_DIR)/8_detail_place.def
UNIT_PICTURE ?= $(FLOW_DIR)/$(notdir $(basename $(UNIT_DEF)))_units.png
UNIT_TITLE ?= $(notdir $(UNIT_DEF))

unit-picture: $(UNIT_DEF) $(call content,flow/unit_picture.py)
	$(PYTHON_EXE) flow/unit_picture.py --def $(UNIT_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    --title "$(UNIT_TITLE)" --out $(UNIT_PICTURE) --table $(basename $(UNIT_PICTURE)).txt

# Gcell usage of the global routes by layer, from the router's own grid in
# the checkpoint and the guides. GCELL_USAGE_FLAGS can add --region boxes
# to sum up. Detailed routing waits for it, so that every routed layout has
# its picture.
GCELL_USAGE_TITLE ?= $(BLOCK) $(notdir $(FLOW_DIR)): gcell usage after global routing
GCELL_USAGE_FLAGS ?=
GCELL_USAGE = $(PYTHON_EXE) flow/gcell_usage.py

$(FLOW_DIR)/reports/11_gcell_grid.txt: $(FLOW_DIR)/11_global_route.odb flow/gcell_grid.tcl
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	GCELL_CHECKPOINT=$< GCELL_GRID=$@ TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/gcell_grid.log flow/gcell_grid.tcl \
	    > /dev/null 2>&1 || { tail -n 5 $(FLOW_DIR)/logs/gcell_grid.log; exit 1; }

$(FLOW_DIR)/reports/11_gcell_usage.png: $(FLOW_DIR)/reports/11_gcell_grid.txt $(FLOW_DIR)/11_global_route.guide \
    flow/gcell_usage.py
	$(GCELL_USAGE) --grid $< --guide $(FLOW_DIR)/11_global_route.guide --log $(FLOW_DIR)/logs/11_global_route.log \
	    --title "$(GCELL_USAGE_TITLE)" $(GCELL_USAGE_FLAGS) --out $@ > $(basename $@).txt 2>&1 \
	    || { cat $(basename $@).txt; rm -f $@; exit 1; }
	@cat $(basename $@).txt

$(FLOW_DIR)/reports/11_overflow.txt: | $(FLOW_DIR)/reports/11_gcell_usage.png

gcell-usage: $(FLOW_DIR)/reports/11_gcell_usage.png

# The picture must pass two small cases whose figures are worked out by
# hand, one with an edge over capacity. It must refuse a cut-off grid dump,
# a guide line that it cannot read, a log whose last table is cut off,
# guides that disagree with the router's demand and a missing guide file,
# and the grid dump must refuse a checkpoint that is not there.
GCELL_CASES_DIR := $(FLOW_DIR)/gcell_cases
gcell_case = status=0; $(GCELL_USAGE) --grid tests/cases/$(2) --guide tests/cases/$(3) --log tests/cases/$(4) \
        --title "$(1)" --out $(GCELL_CASES_DIR)/$(1).png > $(GCELL_CASES_DIR)/$(1).txt 2>&1 || status=$$?; \
    if [ $$status = $(5) ] && grep -q "$(6)" $(GCELL_CASES_DIR)/$(1).txt; then \
        echo "gcell-usage-test: $(1) exit $$status as expected"; \
    else cat $(GCELL_CASES_DIR)/$(1).txt; echo "gcell-usage-test: $(1) gave exit $$status, expected $(5)"; exit 1; fi

gcell-usage-test:
	@rm -rf $(GCELL_CASES_DIR); mkdir -p $(GCELL_CASES_DIR)
	@$(call gcell_case,pass,gcell_grid.txt,gcell.guide,gcell_route.log,0,^M3     V           60         6  10.00%      1     0 )
	@grep -q "^  M3: (0.5$(comma) 0.0) 5/5 100%" $(GCELL_CASES_DIR)/pass.txt && test -s $(GCELL_CASES_DIR)/pass.png \
	    || { echo "gcell-usage-test: the pass case lacks its full edge or its picture"; exit 1; }
	@$(call gcell_case,over,gcell_grid_over.txt,gcell_over.guide,gcell_route_over.log,0,^overflow: 1 tracks$(comma) most on one edge 0 horizontal and 1 vertical; router: 1 tracks$(comma) 0 / 1$$)
	@$(call gcell_case,grid_cut,gcell_grid_cut.txt,gcell.guide,gcell_route.log,1,^ERROR: gcell usage: .*gcell_grid_cut.txt: no end line)
	@$(call gcell_case,guide_unparsed,gcell_grid.txt,gcell_unparsed.guide,gcell_route.log,1,^ERROR: gcell usage: .*gcell_unparsed.guide:9: unparsed guide line)
	@$(call gcell_case,log_cut,gcell_grid.txt,gcell.guide,gcell_route_cut.log,1,^ERROR: gcell usage: .*gcell_route_cut.log: the last congestion table has no Total line)
	@$(call gcell_case,guide_extra,gcell_grid.txt,gcell_extra.guide,gcell_route.log,1,^ERROR: gcell usage: M3: capacity 61$(comma) demand 7 and overflow 0 differ from the router's 60$(comma) 6 and 0)
	@$(call gcell_case,guide_missing,gcell_grid.txt,gcell_missing.guide,gcell_route.log,1,^ERROR: gcell usage: .*gcell_missing.guide: missing)
	@status=0; GCELL_CHECKPOINT=tests/cases/gcell_missing.odb GCELL_GRID=$(GCELL_CASES_DIR)/missing.txt TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -log $(GCELL_CASES_DIR)/missing.log flow/gcell_grid.tcl > /dev/null 2>&1 || status=$$?; \
	    if [ $$status != 0 ] && grep -q "gcell grid: no checkpoint tests/cases/gcell_missing.odb" $(GCELL_CASES_DIR)/missing.log; \
	    then echo "gcell-usage-test: grid dump of a missing checkpoint exit $$status as expected"; \
	    else tail -n 5 $(GCELL_CASES_DIR)/missing.log; echo "gcell-usage-test: the grid dump took a missing checkpoint"; exit 1; fi
	@echo "gcell-usage-test: PASS"

.PHONY: floorplan place ci-place check-floorplan place-picture unit-picture gcell-usage gcell-usage-test flow-clean

floorplan: $(FLOW_DIR)/4_taps.odb

place: ci-place check-floorplan

ci-place: $(FLOW_DIR)/5_scan_swap.def $(FLOW_DIR)/8_detail_place.def $(FLOW_DIR)/8_detail_place.v

check-floorplan: $(FLOW_DIR)/8_detail_place.def
	$(FLOW_PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --limits signoff/$(BLOCK).limits.toml \
	    --netlist $(FLOW_NETLIST) \
	    --def $(FLOW_DIR)/8_detail_place.def

# Pin table cases: the generator's table of the pass case, and each way a
# pin can leave the table
PIN_CASES_DIR := $(FLOW_DIR)/pin_cases

pin_case = status=0; $(FLOW_PYTHON) scripts/check_floorplan.py --pins-only --def tests/cases/$(1) \
        --pin-table tests/cases/pins_table.txt > $(PIN_CASES_DIR)/$(1).txt 2>&1 || status=$$?; \
    if [ "$$status" = $(2) ] && grep -q "$(3)" $(PIN_CASES_DIR)/$(1).txt; then \
        echo "pin-table-test: $(1) exit $$status as expected"; \
    else cat $(PIN_CASES_DIR)/$(1).txt; echo "pin-table-test: $(1) gave exit $$status, expected $(2)"; exit 1; fi

# The table that the last of the settings files names, as the floorplan
# check finds it for a block
pin_settings_case = status=0; $(FLOW_PYTHON) scripts/check_floorplan.py --pins-only --settings $(2) \
        --def tests/cases/pins_pass.def > $(PIN_CASES_DIR)/$(1).txt 2>&1 || status=$$?; \
    if [ "$$status" = $(3) ] && grep -q "$(4)" $(PIN_CASES_DIR)/$(1).txt; then \
        echo "pin-table-test: $(1) exit $$status as expected"; \
    else cat $(PIN_CASES_DIR)/$(1).txt; echo "pin-table-test: $(1) gave exit $$status, expected $(3)"; exit 1; fi

.PHONY: pin-table-test
pin-table-test:
	mkdir -p $(PIN_CASES_DIR)
	$(FLOW_PYTHON) scripts/pin_table.py tests/cases/pins_pass.def --out $(PIN_CASES_DIR)/pins_table.txt \
	    --source "the pass case of the pin table check (tests/cases/pins_pass.def)"
	diff tests/cases/pins_table.txt $(PIN_CASES_DIR)/pins_table.txt
	@status=0; $(FLOW_PYTHON) scripts/pin_table.py tests/cases/pins_two_shapes.def --source case \
	    --out $(PIN_CASES_DIR)/two_shapes.txt 2> $(PIN_CASES_DIR)/two_shapes.err || status=$$?; \
	    if [ "$$status" = 1 ] && grep -q "^ERROR: signal pin with other than one placed shape: - aclk " $(PIN_CASES_DIR)/two_shapes.err; then \
	        echo "pin-table-test: generator on pins_two_shapes.def exit 1 as expected"; \
	    else cat $(PIN_CASES_DIR)/two_shapes.err; echo "pin-table-test: the generator took a pin of two shapes"; exit 1; fi
	@$(call pin_case,pins_pass.def,0,^PASS  pin table: 7 signal pins)
	@$(call pin_case,pins_moved.def,1,^FAIL  pin table: meas_data\[0\] INPUT M5 ( -12 -42 ) ( 12 42 ) at ( 196236 42 ) N$(comma) table)
	@$(call pin_case,pins_swapped.def,1,^FAIL  pin table: meas_data\[0\] .* at ( 193980 42 ) N$(comma) table .*; meas_data\[1\] .* at ( 196092 42 ) N$(comma) table)
	@$(call pin_case,pins_layer.def,1,^FAIL  pin table: cal_chain\[2\] OUTPUT M7 .*$(comma) table OUTPUT M5 )
	@$(call pin_case,pins_missing.def,1,^FAIL  pin table: scan_out\[3\] is in the table but not in the layout)
	@$(call pin_case,pins_extra.def,1,^FAIL  pin table: scan_out\[4\] is not in the table)
	@$(call pin_case,pins_two_shapes.def,1,^FAIL  pin table: aclk INPUT 2 shapes)
	@$(call pin_settings_case,block_settings,flow/settings.tcl tests/cases/pins_block_settings.tcl,0,^PASS  pin table: 7 signal pins .* of tests/cases/pins_table.txt)
	@$(call pin_settings_case,rcal2_settings,flow/settings.tcl flow/settings_rcal2.tcl,1,^FAIL  pin table: aclk INPUT M4 ( -42 -12 ) ( 42 12 ) at ( 457446 24492 ) N$(comma) table INPUT M4 ( -42 -12 ) ( 42 12 ) at ( 481638 92604 ) N)
	@echo "pin-table-test: PASS"

place-picture: $(FLOW_DIR)/place.png

# Static IR drop once the clock tree stands, before routing
.PHONY: ir-estimate
ir-estimate: $(FLOW_DIR)/9_cts.odb flow/ir_estimate.tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_LOG=$(FLOW_DIR)/logs/ir_estimate.log TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/ir_estimate.log flow/ir_estimate.tcl \
	    > /dev/null 2>&1 || { tail -n 30 $(FLOW_DIR)/logs/ir_estimate.log; exit 1; }
	@cat $(FLOW_DIR)/reports/ir_estimate.rpt

flow-clean:
	rm -rf $(FLOW_DIR)

# Clock tree, routing and the final layout
-include flow/backend.mk
