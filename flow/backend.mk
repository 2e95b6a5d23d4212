# Physical flow from the clock tree to the final layout and its GDS.
# Included after flow/flow.mk, whose stage rule it uses.

FLOW_HOOKS ?= tools/hooks
FLOW_SHIFT_SDC ?= constraints/shift.sdc
PYTHON_EXE ?= python3
# The ECO stage extracts the routed layout in OpenROAD, as sign-off does
FLOW_EXTRACTOR ?= openroad
export FLOW_HOOKS FLOW_SHIFT_SDC FLOW_EXTRACTOR

BACKEND_COMMON := $(call content,flow/backend.tcl $(FLOW_SHIFT_SDC))
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PLATFORM_GDS := $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stages
$(eval $(call flow_stage,9_cts,cts,$(FLOW_DIR)/8_detail_place.odb $(BACKEND_COMMON) $(call content,scripts/clock_network.tcl)))
$(eval $(call flow_stage,9_scan_order,scan_order,$(FLOW_DIR)/9_cts.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,10_post_cts,post_cts,$(FLOW_DIR)/9_scan_order.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,11_global_route,global_route,$(FLOW_DIR)/10_post_cts.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,12_detail_route,detail_route,$(FLOW_DIR)/reports/11_overflow.txt $(BACKEND_COMMON)))
$(eval $(call flow_stage,13_eco,eco,$(FLOW_DIR)/reports/12_route_clean.txt $(FLOW_DIR)/12_detail_route.def \
    $(BACKEND_COMMON) $(call content,flow/extract.tcl)))
$(eval $(call flow_stage,final,fill,$(FLOW_DIR)/reports/13_eco_clean.txt $(BACKEND_COMMON) $(call content,flow/extract.tcl)))

$(FLOW_DIR)/scan_chains_ordered.txt: $(FLOW_DIR)/9_scan_order.odb ;
$(FLOW_DIR)/11_global_route.def $(FLOW_DIR)/11_global_route.guide: $(FLOW_DIR)/11_global_route.odb ;
$(FLOW_DIR)/12_detail_route.def $(FLOW_DIR)/12_detail_route.spef $(FLOW_DIR)/reports/12_route_violations.txt: \
    $(FLOW_DIR)/12_detail_route.odb ;
$(FLOW_DIR)/13_eco.def $(FLOW_DIR)/13_eco.spef: $(FLOW_DIR)/13_eco.odb ;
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

# Clock trees at each corner, on the extracted final layout: insertion delay,
# skew, the memories' lead and the largest slew, for the run record. The
# slew limit itself is held by the clock slew check.
$(FLOW_DIR)/reports/clock_%.rpt: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef scripts/clock_report.tcl scripts/clock_network.tcl
	CLOCK_CORNER=$* CLOCK_REPORT=$@ CLOCK_DEF=$(FLOW_DIR)/final.def \
	CLOCK_SDC=$(FLOW_SDC) CLOCK_SPEF=$(FLOW_DIR)/final.spef TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_$*.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/logs/clock_$*.log; rm -f $@; exit 1; }

# Flow against sign-off timing
# The flow's timer, set up as the ECO stage has it, dumps the worst slack of
# every endpoint, and the join compares it with a sign-off run's on the worst
# few hundred ends of each mode and corner. Neither the layout nor the
# sign-off run is built here. In func the flow times scan_en, which sign-off
# holds at 0, so the scan enable pins are ends of the flow alone.
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_CHECKPOINT ?= $(FLOW_DIR)/13_eco
CORRELATION_SIGNOFF ?= $(BUILD)/signoff-$(BLOCK)/timing
CORRELATION_WORST ?= 300
CORRELATION_HOLD_MARGIN ?= 8
CORRELATION = $(PYTHON) scripts/timing_correlation.py --expected-flow-only func:scan_en --max-unmatched 0.5

timing-correlation:
	@for file in $(CORRELATION_CHECKPOINT).odb $(CORRELATION_CHECKPOINT).spef; do \
	    test -f $$file || { echo "timing-correlation: no $$file"; exit 1; }; done
	mkdir -p $(CORRELATION_DIR)
	TIMING_ODB=$(CORRELATION_CHECKPOINT).odb TIMING_SPEF=$(CORRELATION_CHECKPOINT).spef \
	TIMING_DUMP=$(CORRELATION_DIR)/flow_slack.tsv TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(CORRELATION_DIR)/dump.log scripts/timing_dump.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(CORRELATION_DIR)/dump.log; exit 1; }
	$(CORRELATION) --flow $(CORRELATION_DIR)/flow_slack.tsv --signoff $(CORRELATION_SIGNOFF) \
	    --worst $(CORRELATION_WORST) --hold-margin $(CORRELATION_HOLD_MARGIN) \
	    --report $(CORRELATION_DIR)/report.txt --pairs $(CORRELATION_DIR)/pairs.tsv

# The join must pass the clean case with its spread and hold target, raise
# the target for an end that sign-off reads far below the flow, fail on ends
# that one list lacks, and refuse an unparsed row or a missing sign-off view.
correlation_case = status=0; $(CORRELATION) --views $(2) --hold-margin 4 --flow tests/cases/correlation_flow.tsv \
        --signoff tests/cases/$(1) --report $(CORRELATION_DIR)/test/$(1).txt > $(CORRELATION_DIR)/test/$(1).log \
        || status=$$?; \
    if [ $$status -ne $(3) ] || ! grep -qE '$(4)' $(CORRELATION_DIR)/test/$(1).log; then \
        cat $(CORRELATION_DIR)/test/$(1).log; echo "timing-correlation-test: $(1) gave exit $$status, expected $(3)"; exit 1; \
    fi; echo "timing-correlation-test: $(1) on $(2) exit $$status as expected"

timing-correlation-test:
	mkdir -p $(CORRELATION_DIR)/test
	@$(call correlation_case,correlation_signoff,func:FF,0,^ *func FF hold +all +5 +-8\.8 +\+6\.6 +-1\.0 +8\.8 )
	@$(call correlation_case,correlation_signoff,func:FF,0,^func FF: 13 ps$(comma) 2 ends below it)
	@$(call correlation_case,correlation_optimistic,func:FF,0,^func FF: 19 ps$(comma) 2 ends below it)
	@$(call correlation_case,correlation_unmatched,func:FF,1,^FAIL: func FF hold: 1 of 5 ends .* \(sign-off only\))
	@$(call correlation_case,correlation_unparsed,func:FF,2,^ERROR: .*:8: unparsed slack row)
	@$(call correlation_case,correlation_signoff,shift:FF,2,^ERROR: .*shift/FF/sta.tsv: missing)

# Approved cells and threshold-voltage shares of the routed layout, by class
$(FLOW_DIR)/reports/final_cells.txt: $(FLOW_DIR)/final.def $(call content,scripts/approved_cells.py)
	$(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" check $< \
	    --macro fakeram_256x128 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^class/,/^all instances/p; /^PASS/p' $@

# Picture of the routed layout; the gcell usage after global routing is
# drawn before detailed routing (flow.mk)
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen TMPDIR=/tmp PICTURE_DEF=$< PICTURE_WIDTH=1800 PICTURE_PNG=$(abspath $@) \
	    openroad -gui -no_splash -threads $(FLOW_THREADS) flow/route_picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/logs/picture.log; exit 1; }

# Hold buffers by the class of path they serve, at each stage that can
# insert them; the first stage's report gives the ends that miss before repair
HOLD_STAGES ?= 9_scan_order 10_post_cts 11_global_route 13_eco
hold_classes = HOLD_CHECKPOINT=$(1) HOLD_EARLIER=$(2) HOLD_REPORT=$(3) TMPDIR=/tmp \
    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) scripts/hold_classes.tcl > $(4) 2>&1

hold-classes: $(FLOW_DIR)/13_eco.odb scripts/hold_classes.tcl
	@earlier=""; for stage in $(HOLD_STAGES); do \
	    report=$(FLOW_DIR)/reports/$${stage}_hold_classes.rpt; \
	    $(call hold_classes,$$stage,$$earlier,$$report,$(FLOW_DIR)/logs/hold_classes_$$stage.log) \
	        || { tail -n 5 $(FLOW_DIR)/logs/hold_classes_$$stage.log; exit 1; }; \
	    head -n 16 $$report; echo; \
	    earlier=$(FLOW_DIR)/reports/$${stage}_hold_classes.list; \
	done
	@$(call hold_crossing_goal,$(FLOW_DIR)/reports/$(lastword $(HOLD_STAGES))_hold_classes.rpt)

# Goal of release 2.1 on the buffers that hold repair puts on the clk-aclk
# crossings of the final layout
HOLD_CROSSING_GOAL ?= 500
hold_crossing_goal = count=$$(awk '/^hold buffers/ {table = 1; next} table && /^clk-aclk crossing +[0-9]/ {print $$3; exit}' $(1)); \
    if [ -z "$$count" ]; then echo "hold-classes: no crossing row in $(1)"; exit 1; fi; \
    if [ "$$count" -gt $(HOLD_CROSSING_GOAL) ]; then \
        echo "FAIL: $$count crossing hold buffers, goal at most $(HOLD_CROSSING_GOAL)"; exit 1; fi; \
    echo "PASS: $$count crossing hold buffers, goal at most $(HOLD_CROSSING_GOAL)"

hold-crossing-goal:
	@$(call hold_crossing_goal,$(FLOW_DIR)/reports/$(lastword $(HOLD_STAGES))_hold_classes.rpt)

# The report must refuse a checkpoint that is not there and a buffer list
# that it cannot read
hold_case = status=0; $(call hold_classes,$(1),$(2),$(FLOW_DIR)/reports/hold_test.rpt,$(FLOW_DIR)/logs/hold_test.log) \
        || status=$$?; \
    if [ $$status -eq 0 ] || ! grep -q "$(3)" $(FLOW_DIR)/logs/hold_test.log; then \
        tail -n 5 $(FLOW_DIR)/logs/hold_test.log; echo "hold-classes-test: exit $$status, expected a failure on '$(3)'"; exit 1; \
    fi; echo "hold-classes-test: refused as expected: $(3)"

hold-classes-test:
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@$(call hold_case,10_post_ct,,no checkpoint $(FLOW_DIR)/10_post_ct.odb)
	@$(call hold_case,10_post_cts,tests/cases/hold_classes_truncated.list,unparsed line in tests/cases/hold_classes_truncated.list)

# Worst setup ends at SS and hold ends at FF of the final layout, in both
# modes, on sign-off's extraction of the corner where that run is there
WORST_PATHS_CHECKPOINT ?= $(FLOW_DIR)/final
WORST_PATHS_SPEF_DIR ?= $(BUILD)/signoff-$(BLOCK)/parasitics
WORST_PATHS_THREADS ?= $(FLOW_THREADS)
WORST_PATHS_REPORT ?= $(FLOW_DIR)/reports/worst_paths.txt
worst_paths = WORST_ODB=$(1).odb WORST_FLOW_SPEF=$(1).spef WORST_SIGNOFF_SPEF_DIR=$(WORST_PATHS_SPEF_DIR) \
    WORST_CORNER=$(2) WORST_REPORT=$(3) TMPDIR=/tmp \
    $(PNR) -exit -no_splash -threads $(WORST_PATHS_THREADS) scripts/worst_paths.tcl > $(4) 2>&1

worst-paths:
	@mkdir -p $(FLOW_DIR)/logs $(dir $(WORST_PATHS_REPORT))
	@for corner in slow fast; do \
	    $(call worst_paths,$(WORST_PATHS_CHECKPOINT),$$corner,$(basename $(WORST_PATHS_REPORT))_$$corner.txt,$(FLOW_DIR)/logs/worst_paths_$$corner.log) \
	        || { tail -n 5 $(FLOW_DIR)/logs/worst_paths_$$corner.log; exit 1; }; \
	done
	cat $(basename $(WORST_PATHS_REPORT))_slow.txt $(basename $(WORST_PATHS_REPORT))_fast.txt > $(WORST_PATHS_REPORT)
	@cat $(WORST_PATHS_REPORT)

# The report must refuse a checkpoint that is not there
worst-paths-test:
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@status=0; $(call worst_paths,$(FLOW_DIR)/fina,slow,$(FLOW_DIR)/reports/worst_paths_test.txt,$(FLOW_DIR)/logs/worst_paths_test.log) \
	    || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "no database $(FLOW_DIR)/fina.odb" $(FLOW_DIR)/logs/worst_paths_test.log; then \
	    tail -n 5 $(FLOW_DIR)/logs/worst_paths_test.log; echo "worst-paths-test: exit $$status, expected a refusal of the missing checkpoint"; exit 1; \
	fi; echo "worst-paths-test: refused as expected: no database $(FLOW_DIR)/fina.odb"

.PHONY: cts route layout layout-reports route-pictures hold-classes hold-classes-test hold-crossing-goal timing-correlation \
        timing-correlation-test worst-paths worst-paths-test
# Horizontal wires of the global routes across each M5 strap column
$(FLOW_DIR)/reports/strap_crossings.txt: $(FLOW_DIR)/11_global_route.guide $(FLOW_DIR)/11_global_route.def \
    flow/strap_crossings.py $(FLOW_SETTINGS)
	$(PYTHON_EXE) flow/strap_crossings.py --guide $(FLOW_DIR)/11_global_route.guide --def $(FLOW_DIR)/11_global_route.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --settings $(FLOW_SETTINGS) --out $@

# Worst slacks between the units of the gather and lane paths, on a
# checkpoint from the clock tree on
UNIT_CHECKPOINT ?= 11_global_route
$(FLOW_DIR)/reports/$(UNIT_CHECKPOINT)_unit_paths.rpt: $(FLOW_DIR)/$(UNIT_CHECKPOINT).odb flow/unit_paths.tcl
	@mkdir -p $(FLOW_DIR)/logs
	UNIT_CHECKPOINT=$(UNIT_CHECKPOINT) FLOW_LOG=$(FLOW_DIR)/logs/unit_paths.log TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/unit_paths.log flow/unit_paths.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/unit_paths.log; exit 1; }
	@cat $@

# Stage 4 of the gather by memory on a checkpoint, with its own parasitics
# or a SPEF given as READ_DATA_SPEF (sign-off's, for a routed layout)
READ_DATA_CHECKPOINT ?= 8_detail_place
READ_DATA_SPEF ?=
$(FLOW_DIR)/reports/$(READ_DATA_CHECKPOINT)_read_data.rpt: $(FLOW_DIR)/$(READ_DATA_CHECKPOINT).odb flow/read_data_wires.tcl \
    $(READ_DATA_SPEF)
	@mkdir -p $(FLOW_DIR)/logs
	READ_DATA_CHECKPOINT=$(READ_DATA_CHECKPOINT) READ_DATA_SPEF=$(READ_DATA_SPEF) \
	    FLOW_LOG=$(FLOW_DIR)/logs/read_data.log TMPDIR=/tmp \
	    $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/logs/read_data.log flow/read_data_wires.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/read_data.log; exit 1; }
	@cat $@

.PHONY: strap-crossings unit-paths read-data-wires

strap-crossings: $(FLOW_DIR)/reports/strap_crossings.txt
unit-paths: $(FLOW_DIR)/reports/$(UNIT_CHECKPOINT)_unit_paths.rpt
read-data-wires: $(FLOW_DIR)/reports/$(READ_DATA_CHECKPOINT)_read_data.rpt

cts: $(FLOW_DIR)/10_post_cts.odb
route: $(FLOW_DIR)/reports/12_route_clean.txt
layout: $(FLOW_DIR)/final.gds
layout-reports: $(FLOW_DIR)/reports/clock_slow.rpt $(FLOW_DIR)/reports/clock_typical.rpt $(FLOW_DIR)/reports/clock_fast.rpt $(FLOW_DIR)/reports/final_cells.txt
route-pictures: $(FLOW_DIR)/final.png $(FLOW_DIR)/reports/11_gcell_usage.png
