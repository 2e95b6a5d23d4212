# Physical flow from the clock tree to the final layout and its GDS.
# Included after flow/flow.mk, whose stage rule it uses.

FLOW_HOOKS ?= tools/hooks
FLOW_SHIFT_SDC ?= constraints/shift.sdc
PYTHON_EXE ?= python3
export FLOW_HOOKS FLOW_SHIFT_SDC

BACKEND_COMMON := $(call content,flow/backend.tcl $(FLOW_SHIFT_SDC))
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PLATFORM_GDS := $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stages
$(eval $(call flow_stage,9_cts,cts,$(FLOW_DIR)/8_detail_place.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,10_post_cts,post_cts,$(FLOW_DIR)/9_cts.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,11_global_route,global_route,$(FLOW_DIR)/10_post_cts.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,12_detail_route,detail_route,$(FLOW_DIR)/reports/11_overflow.txt $(BACKEND_COMMON)))
$(eval $(call flow_stage,13_eco,eco,$(FLOW_DIR)/reports/12_route_clean.txt $(BACKEND_COMMON)))
$(eval $(call flow_stage,final,fill,$(FLOW_DIR)/reports/13_eco_clean.txt $(BACKEND_COMMON)))

$(FLOW_DIR)/11_global_route.def $(FLOW_DIR)/11_global_route.guide: $(FLOW_DIR)/11_global_route.odb ;
$(FLOW_DIR)/12_detail_route.spef $(FLOW_DIR)/reports/12_route_violations.txt: $(FLOW_DIR)/12_detail_route.odb ;
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

# Detailed routing starts only from global routes without overflow: the last
# congestion table of the stage's log must end in a total of zero.
$(FLOW_DIR)/reports/11_overflow.txt: $(FLOW_DIR)/11_global_route.odb
	@awk '/^Total / { last = $$NF } END { if (last == "") { print "no congestion table in the log"; exit 2 } \
	    print last > "$@.new"; if (last != 0) { print "global routing left an overflow of " last " tracks"; exit 1 } }' \
	    $(FLOW_DIR)/logs/11_global_route.log || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The router must leave no violation, at detailed routing and at the ECO
route_clean = @count=$$(cat $(1) 2>/dev/null); \
    if [ -z "$$count" ]; then echo "no violation count in $(1)"; exit 2; fi; \
    if [ "$$count" -ne 0 ]; then echo "$(2) left $$count routing violations, see $(3)"; exit 1; fi; \
    echo $$count > $@

$(FLOW_DIR)/reports/12_route_clean.txt: $(FLOW_DIR)/12_detail_route.odb
	$(call route_clean,$(FLOW_DIR)/reports/12_route_violations.txt,detailed routing,$(FLOW_DIR)/reports/12_route_drc.rpt)

$(FLOW_DIR)/reports/13_eco_clean.txt: $(FLOW_DIR)/13_eco.odb
	$(call route_clean,$(FLOW_DIR)/reports/13_eco_violations.txt,the ECO's routing,$(FLOW_DIR)/reports/13_eco_drc.rpt)

# GDS
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --gds ,$(PLATFORM_GDS)) \
	    --empty fakeram_256x128 --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || { cat $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -n 2 $(FLOW_DIR)/logs/gds.log

# Clock trees at each corner, on the extracted final layout. The constraints
# set no clock slew limit, and sign-off judges the clock pins' slew at the
# typical corner, so these are figures for the run record.
$(FLOW_DIR)/reports/clock_%.rpt: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef scripts/clock_report.tcl
	CLOCK_CORNER=$* CLOCK_REPORT=$@ CLOCK_DEF=$(FLOW_DIR)/final.def \
	CLOCK_SDC=$(FLOW_SDC) CLOCK_SPEF=$(FLOW_DIR)/final.spef TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_$*.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/logs/clock_$*.log; rm -f $@; exit 1; }

# Approved cells and threshold-voltage shares of the routed layout
$(FLOW_DIR)/reports/final_cells.txt: $(FLOW_DIR)/final.def scripts/approved_cells.py
	$(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" check $< \
	    --macro fakeram_256x128 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 3 $@

# Pictures: the routed layout, and the gcell edges that global routing left
# over capacity
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen TMPDIR=/tmp PICTURE_DEF=$< PICTURE_WIDTH=1800 PICTURE_PNG=$(abspath $@) \
	    openroad -gui -no_splash -threads $(FLOW_THREADS) flow/route_picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/logs/picture.log; exit 1; }

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/11_global_route.def flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py --def $< --report $(FLOW_DIR)/reports/11_congestion.rpt --out $@

# Horizontal wires of the global routes across each M5 strap column
$(FLOW_DIR)/reports/strap_crossings.txt: $(FLOW_DIR)/11_global_route.guide $(FLOW_DIR)/11_global_route.def \
    flow/strap_crossings.py flow/settings.tcl
	$(PYTHON_EXE) flow/strap_crossings.py --guide $(FLOW_DIR)/11_global_route.guide --def $(FLOW_DIR)/11_global_route.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --settings flow/settings.tcl --out $@

# Worst slacks between the units of the gather and lane paths, on a
# checkpoint from the clock tree on
UNIT_CHECKPOINT ?= 11_global_route
$(FLOW_DIR)/reports/$(UNIT_CHECKPOINT)_unit_paths.rpt: $(FLOW_DIR)/$(UNIT_CHECKPOINT).odb flow/unit_paths.tcl
	@mkdir -p $(FLOW_DIR)/logs
	UNIT_CHECKPOINT=$(UNIT_CHECKPOINT) FLOW_LOG=$(FLOW_DIR)/logs/unit_paths.log TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/unit_paths.log flow/unit_paths.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/unit_paths.log; exit 1; }
	@cat $@

.PHONY: cts route layout layout-reports route-pictures strap-crossings unit-paths

strap-crossings: $(FLOW_DIR)/reports/strap_crossings.txt
unit-paths: $(FLOW_DIR)/reports/$(UNIT_CHECKPOINT)_unit_paths.rpt

cts: $(FLOW_DIR)/10_post_cts.odb
route: $(FLOW_DIR)/reports/12_route_clean.txt
layout: $(FLOW_DIR)/final.gds
layout-reports: $(FLOW_DIR)/reports/clock_slow.rpt $(FLOW_DIR)/reports/clock_typical.rpt $(FLOW_DIR)/reports/clock_fast.rpt $(FLOW_DIR)/reports/final_cells.txt
route-pictures: $(FLOW_DIR)/final.png $(FLOW_DIR)/congestion.png
