# A functional ECO on the routed database of a released layout.
# The start (ECO_START_DIR, the release's build/flow) is read only; nothing
# here remakes it, so its files are no prerequisites. ECO_EDIT names the
# script that adds and rewires cells and writes the nets to route; ECO_RTL_FILES
# the changed RTL that the new netlist is proven against. Release 1.2's held
# start and release 1.3.1's CANCEL were made so, and each release commit
# holds its edit script and patches.

ECO_DIR := $(BUILD)/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_START_DIR ?= $(BUILD)/flow
ECO_RTL_FILES ?= $(RTL_FILES)
ECO_EDIT ?=

.PHONY: eco-synth eco-layout eco-equivalence eco-route-check

# Synthesis of the changed RTL, by the flow's rule and script
eco-synth:
	$(MAKE) $(ECO_SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The ECO's netlist against the changed RTL
eco-equivalence: $(ECO_FLOW_DIR)/final.v
	$(MAKE) equivalence EQ_NAME=eco EQ_NETLIST=$(ECO_FLOW_DIR)/final.v EQ_HINTS= RTL_FILES="$(ECO_RTL_FILES)"

eco-layout: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.png $(ECO_FLOW_DIR)/reports/eco_route_diff.txt

# Stages
ECO_ENV = FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(ECO_START_DIR)/final.odb ECO_START_SPEF=$(ECO_START_DIR)/final.spef \
    ECO_START_SCAN=$(ECO_START_DIR)/scan_chains_ordered.txt ECO_NETS=$(ECO_FLOW_DIR)/eco_nets.txt \
    ECO_ROUTED_DEF=$(ECO_FLOW_DIR)/eco_routed.def ECO_LOW_TOP=$(ECO_LOW_TOP) TMPDIR=/tmp
ECO_COMMON := $(call content,$(FLOW_COMMON) flow/backend.tcl constraints/func.sdc constraints/shift.sdc)

# stage name, script, settings of the stage
define eco_stage
	@echo "eco: $(1)"
	@$(ECO_ENV) $(3) FLOW_LOG=$(ECO_FLOW_DIR)/logs/$(1).log \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(ECO_FLOW_DIR)/logs/$(1).log $(2) \
	    > /dev/null 2>&1 || { tail -n 30 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# The edit: new cells and connections, placement, fill, and the nets to route
$(ECO_FLOW_DIR)/eco_edit.def $(ECO_FLOW_DIR)/eco_nets.txt $(ECO_FLOW_DIR)/eco_nets_high.txt \
    $(ECO_FLOW_DIR)/eco_nets_low.txt $(ECO_FLOW_DIR)/scan_chains_ordered.txt $(ECO_FLOW_DIR)/spares_used.txt \
    $(ECO_FLOW_DIR)/eco_ends.txt &: \
    $(call content,$(ECO_EDIT)) $(ECO_COMMON)
	@test -n "$(ECO_EDIT)" || { echo "eco: ECO_EDIT names no edit script"; exit 1; }
	@for file in final.odb final.spef scan_chains_ordered.txt; do \
	    test -f $(ECO_START_DIR)/$$file || { echo "eco: no $(ECO_START_DIR)/$$file, the start layout"; exit 1; }; done
	rm -rf $(ECO_FLOW_DIR)
	mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	$(call eco_stage,eco_edit,$(ECO_EDIT))
	@grep '^ECO:' $(ECO_FLOW_DIR)/logs/eco_edit.log | cut -c1-160

# Routing of those nets alone, in two passes, each put back into the layout:
# first the nets that keep wires above the layer under the straps, then the
# rest, below the straps
ECO_LOW_TOP := M4
ECO_HIGH_TOP := M7

$(ECO_FLOW_DIR)/eco_high_routed.def: $(ECO_FLOW_DIR)/eco_edit.def $(call content,eco/route_nets.tcl)
	$(call eco_stage,eco_route_high,eco/route_nets.tcl,ECO_EDIT_DEF=$< ECO_NETS=$(ECO_FLOW_DIR)/eco_nets_high.txt \
	    ECO_TOP_LAYER=$(ECO_HIGH_TOP) ECO_ROUTED_NETS_DEF=$@)
	@grep '^ECO routing' $(ECO_FLOW_DIR)/logs/eco_route_high.log

$(ECO_FLOW_DIR)/eco_high.def: $(ECO_FLOW_DIR)/eco_high_routed.def $(call content,eco/splice_routes.py)
	$(PYTHON) eco/splice_routes.py --edit $(ECO_FLOW_DIR)/eco_edit.def --routed $< \
	    --nets $(ECO_FLOW_DIR)/eco_nets_high.txt --out $@

$(ECO_FLOW_DIR)/eco_low_routed.def: $(ECO_FLOW_DIR)/eco_high.def $(call content,eco/route_nets.tcl)
	$(call eco_stage,eco_route_low,eco/route_nets.tcl,ECO_EDIT_DEF=$< ECO_NETS=$(ECO_FLOW_DIR)/eco_nets_low.txt \
	    ECO_TOP_LAYER=$(ECO_LOW_TOP) ECO_ROUTED_NETS_DEF=$@)
	@grep '^ECO routing' $(ECO_FLOW_DIR)/logs/eco_route_low.log

$(ECO_FLOW_DIR)/eco_routed.def: $(ECO_FLOW_DIR)/eco_low_routed.def $(call content,eco/splice_routes.py)
	$(PYTHON) eco/splice_routes.py --edit $(ECO_FLOW_DIR)/eco_high.def --routed $< \
	    --nets $(ECO_FLOW_DIR)/eco_nets_low.txt --out $@

$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.spef &: \
    $(ECO_FLOW_DIR)/eco_routed.def $(call content,eco/finish.tcl)
	$(call eco_stage,eco_finish,eco/finish.tcl)
	@cat $(ECO_FLOW_DIR)/reports/eco_final_timing.rpt

# Only the nets that the edit touched may differ from the start's wiring
$(ECO_FLOW_DIR)/reports/eco_route_diff.txt: $(ECO_FLOW_DIR)/final.def $(call content,scripts/route_diff.py)
	$(PYTHON) scripts/route_diff.py $(ECO_START_DIR)/final.def $< --expect $(ECO_FLOW_DIR)/eco_nets.txt \
	    --report $@.new > $(ECO_FLOW_DIR)/logs/route_diff.log || { tail -n 5 $(ECO_FLOW_DIR)/logs/route_diff.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 4 $(ECO_FLOW_DIR)/logs/route_diff.log

eco-route-check: $(ECO_FLOW_DIR)/reports/eco_route_diff.txt

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --gds ,$(PLATFORM_GDS)) \
	    --empty fakeram_256x128 --out $@ > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 || { cat $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -n 2 $(ECO_FLOW_DIR)/logs/gds.log

# The ECO's corner, its cells and rerouted nets highlighted
$(ECO_FLOW_DIR)/final.png: $(ECO_FLOW_DIR)/final.def $(call content,eco/picture.tcl)
	QT_QPA_PLATFORM=offscreen TMPDIR=/tmp PICTURE_DEF=$< PICTURE_CELLS=$(ECO_FLOW_DIR)/reports/eco_edit.txt \
	PICTURE_NETS=$(ECO_FLOW_DIR)/eco_nets.txt PICTURE_WIDTH=1800 PICTURE_PNG=$(abspath $@) \
	    openroad -gui -no_splash -threads $(FLOW_THREADS) eco/picture.tcl > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 5 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }
