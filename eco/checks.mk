# Own checks of an ECO's layout, on the changed sources

ECO_DIR ?= $(BUILD)/eco
ECO_START_DIR ?= $(BUILD)/flow
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_RTL_FILES ?= $(RTL_FILES)
ECO_SOURCE_DIR ?= .
eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: eco-checks eco-utilization eco-scan-shift eco-reset-xcheck eco-gate-reset-check \
        eco-register-census eco-clock-slew eco-cells-check eco-spare-check eco-mask-list

eco-checks: eco-utilization eco-scan-shift eco-reset-xcheck eco-gate-reset-check eco-register-census \
            eco-clock-slew eco-cells-check eco-spare-check eco-route-check eco-equivalence eco-mask-list
	@echo "ECO own checks: PASS"

# The ECO starts from the routed layout, so only the final figure is reported.
# The outline is held by sign-off's frozen check.
eco-utilization: eco-layout
	$(eco_make) utilization-final UTILIZATION_FINAL_DEF=$(ECO_FLOW_DIR)/final.def

eco-scan-shift: eco-layout
	$(eco_make) scan-shift CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_NAME=final SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v \
	    SCAN_REPORT=$(ECO_FLOW_DIR)/scan_chains_ordered.txt

eco-reset-xcheck: eco-synth eco-layout
	$(eco_make) reset-xcheck CHECKS_DIR=$(ECO_CHECKS_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	    RESET_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v RESET_PLACED_NETLIST=$(ECO_FLOW_DIR)/final.v

eco-gate-reset-check:
	$(eco_make) gate-reset-check CHECKS_DIR=$(ECO_CHECKS_DIR) GATE_RESET_SOURCE=$(ECO_SOURCE_DIR)

eco-register-census: eco-synth
	$(eco_make) register-census CENSUS_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v CENSUS_NAME=eco_$(TOP)

eco-clock-slew: eco-layout
	$(eco_make) clock-slew CHECKS_DIR=$(ECO_CHECKS_DIR) CLOCK_SLEW_DEF=$(ECO_FLOW_DIR)/final.def \
	    CLOCK_SLEW_SPEF=$(ECO_FLOW_DIR)/final.spef

eco-cells-check: eco-layout
	$(eco_make) cells-check CELLS_DESIGN=$(ECO_FLOW_DIR)/final.def CELLS_REPORT=$(CELLS_DIR)/check_eco_final.def.txt

# Hand-off views written from the ECO's layout
ECO_VIEWS_DIR ?= $(ECO_DIR)/views

.PHONY: eco-handoff
# The spare map takes the edit's list of used spares, as the spare check does.
eco-handoff: eco-layout $(ECO_FLOW_DIR)/reports/final_cells.txt
	$(eco_make) handoff VIEWS_FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	    'VIEWS_SPARE_CHECK=$(PYTHON) scripts/spare_check.py --lef $(VIEWS_CELL_LEFS) --approved $(CELLS_DIR)/approved.txt \
	    --settings $(VIEWS_SPARE_SETTINGS) --used $(ECO_FLOW_DIR)/spares_used.txt'

$(ECO_FLOW_DIR)/reports/final_cells.txt: $(ECO_FLOW_DIR)/final.def $(call content,scripts/approved_cells.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" check $< \
	    --macro fakeram_256x128 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^class/,/^all instances/p; /^PASS/p' $@

# The whole of the ECO's layout, drawn as the flow draws the start's
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_FLOW_DIR)/final_layout.png

$(ECO_FLOW_DIR)/final_layout.png: $(ECO_FLOW_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen TMPDIR=/tmp PICTURE_DEF=$< PICTURE_WIDTH=1800 PICTURE_PNG=$(abspath $@) \
	    openroad -gui -no_splash -threads $(FLOW_THREADS) flow/route_picture.tcl > $(ECO_FLOW_DIR)/logs/picture_layout.log 2>&1 \
	    || { tail -n 5 $(ECO_FLOW_DIR)/logs/picture_layout.log; exit 1; }

# The spares that the edit took, held to their masters and places, and every
# other spare still tied and open
eco-spare-check: eco-layout
	$(eco_make) spare-check SPARE_DEF=$(ECO_FLOW_DIR)/final.def SPARE_USED=$(ECO_FLOW_DIR)/spares_used.txt \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)

# The mask list between the start's GDS and the ECO's
eco-mask-list: eco-layout $(ECO_START_DIR)/final.gds
	$(eco_make) mask-list MASK_BEFORE=$(ECO_START_DIR)/final.gds MASK_AFTER=$(ECO_FLOW_DIR)/final.gds
