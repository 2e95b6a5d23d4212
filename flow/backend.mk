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
$(eval $(call flow_stage,9_cts,cts,$(FLOW_DIR)/8_detail_place.odb $(BACKEND_COMMON) $(call content,scripts/clock_network.tcl)))
$(eval $(call flow_stage,9_scan_order,scan_order,$(FLOW_DIR)/9_cts.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,10_post_cts,post_cts,$(FLOW_DIR)/9_scan_order.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,11_global_route,global_route,$(FLOW_DIR)/10_post_cts.odb $(BACKEND_COMMON)))
$(eval $(call flow_stage,12_detail_route,detail_route,$(FLOW_DIR)/reports/11_overflow.txt $(BACKEND_COMMON)))
$(eval $(call flow_stage,13_eco,eco,$(FLOW_DIR)/reports/12_route_clean.txt $(BACKEND_COMMON)))
$(eval $(call flow_stage,final,fill,$(FLOW_DIR)/reports/13_eco_clean.txt $(BACKEND_COMMON)))

$(FLOW_DIR)/scan_chains_ordered.txt: $(FLOW_DIR)/9_scan_order.odb ;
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
CORRELATION_SIGNOFF ?= $(BUILD)/signoff-$(TOP)/timing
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

# The join must pass the clean case with its spread and hold target, fail on
# ends that one list lacks, and refuse an unparsed row or a missing sign-off
# view.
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
	@$(call correlation_case,correlation_unmatched,func:FF,1,^FAIL: func FF hold: 1 of 5 ends .* \(sign-off only\))
	@$(call correlation_case,correlation_unparsed,func:FF,2,^ERROR: .*:8: unparsed slack row)
	@$(call correlation_case,correlation_signoff,shift:FF,2,^ERROR: .*shift/FF/sta.tsv: missing)

# Approved cells and threshold-voltage shares of the routed layout, by class
$(FLOW_DIR)/reports/final_cells.txt: $(FLOW_DIR)/final.def $(call content,scripts/approved_cells.py)
	$(PYTHON) scripts/approved_cells.py --platform $(PLATFORM_DIR) --vt "$(VT_FLAVOURS)" check $< \
	    --macro fakeram_256x128 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^class/,/^all instances/p; /^PASS/p' $@

# Pictures: the routed layout, and the gcell edges that global routing left
# over capacity
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen TMPDIR=/tmp PICTURE_DEF=$< PICTURE_WIDTH=1800 PICTURE_PNG=$(abspath $@) \
	    openroad -gui -no_splash -threads $(FLOW_THREADS) flow/route_picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/logs/picture.log; exit 1; }

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/11_global_route.def flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py --def $< --report $(FLOW_DIR)/reports/11_congestion.rpt --out $@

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
	    head -n 12 $$report; echo; \
	    earlier=$(FLOW_DIR)/reports/$${stage}_hold_classes.list; \
	done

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

.PHONY: cts route layout layout-reports route-pictures hold-classes hold-classes-test timing-correlation \
        timing-correlation-test

cts: $(FLOW_DIR)/10_post_cts.odb
route: $(FLOW_DIR)/reports/12_route_clean.txt
layout: $(FLOW_DIR)/final.gds
layout-reports: $(FLOW_DIR)/reports/clock_slow.rpt $(FLOW_DIR)/reports/clock_typical.rpt $(FLOW_DIR)/reports/clock_fast.rpt $(FLOW_DIR)/reports/final_cells.txt
route-pictures: $(FLOW_DIR)/final.png $(FLOW_DIR)/congestion.png
