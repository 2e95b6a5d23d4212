# Physical flow: one script a stage, each starting from the checkpoint of
# the stage before. PNR, the place-and-route command, comes from the tools'
# make include.

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/rcal.v
FLOW_SDC ?= constraints/func.sdc
FLOW_DONT_USE ?= build/cells/dont_use.txt
FLOW_THREADS ?= 4
FLOW_PYTHON ?= python3
export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_DONT_USE FLOW_THREADS

FLOW_COMMON := flow/common.tcl flow/settings.tcl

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
$(eval $(call flow_stage,3_pins,pins,$(FLOW_DIR)/2_pdn.odb))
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

.PHONY: floorplan place ci-place check-floorplan place-picture unit-picture flow-clean

floorplan: $(FLOW_DIR)/4_taps.odb

place: ci-place check-floorplan

ci-place: $(FLOW_DIR)/5_scan_swap.def $(FLOW_DIR)/8_detail_place.def $(FLOW_DIR)/8_detail_place.v

check-floorplan: $(FLOW_DIR)/8_detail_place.def
	$(FLOW_PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --netlist $(FLOW_NETLIST) \
	    --def $(FLOW_DIR)/8_detail_place.def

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
