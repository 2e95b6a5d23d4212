# Sign-off checks of our own: scan shift, four-state reset, clock gate enables in
# reset, utilization, clock slew and spare cells, and the power by class.
# The simulator runs come from the tools' include below.

BUILD ?= build
PYTHON ?= python3
FLOW_DIR ?= $(BUILD)/flow
SYNTH_DIR ?= $(BUILD)/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS ?= L R SL
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 3

include tools/checks.mk

.PHONY: checks checks-test utilization utilization-final utilization-test \
        scan-trace scan-trace-test scan-shift scan-shift-final scan-shift-test reset-xcheck reset-xcheck-test \
        gate-reset-check gate-reset-check-test clock-slew clock-slew-test spare-check spare-check-test \
        power-classes power-classes-test

checks: utilization scan-shift reset-xcheck gate-reset-check
checks-test: utilization-test scan-shift-test reset-xcheck-test gate-reset-check-test clock-slew-test \
             spare-check-test power-classes-test
signoff:: utilization utilization-final scan-shift-final reset-xcheck gate-reset-check register-census clock-slew \
          spare-check equivalence-release hold-classes
	@echo "project sign-off checks: PASS"

# A run passes on exit 0 with BENCH PASS as its last verdict. A fault case
# passes when the run fails on the testbench's own checks with the expected
# message; a crash or a time-out does not count.
sim_passed = test "$$(cat $(1).status)" = 0 && test "$$(grep '^BENCH' $(1) | tail -n 1)" = "BENCH PASS" \
    || { tail -n 20 $(1); echo "$(2): FAIL, exit $$(cat $(1).status), log in $(1)"; exit 1; }
sim_caught = test "$$(cat $(1).status)" = 1 && grep -q '^BENCH FAIL' $(1) && grep -qE '$(2)' $(1) \
    || { tail -n 20 $(1); echo "$(3): the fault was not caught, log in $(1)"; exit 1; }

# Kit cell models
# The kit ships Verilog for the RVT cells only. The LVT and SLVT models are
# copies with the suffix changed, and with the table primitives and their
# include guards renamed so that the three sets can be read together.
CHECK_CELL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CHECK_CELLS := $(CHECKS_DIR)/cells/cells.f

$(CHECK_CELLS): $(CHECK_CELL_SOURCES)
	test -n "$(CHECK_CELL_SOURCES)"
	rm -rf $(CHECKS_DIR)/cells
	mkdir -p $(CHECKS_DIR)/cells
	for source in $(CHECK_CELL_SOURCES); do \
	    name=$$(basename $$source); \
	    cp $$source $(CHECKS_DIR)/cells/$$name; \
	    for flavour in L SL; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e "s/altos_/altos_$${flavour}_/g" $$source \
	            > $(CHECKS_DIR)/cells/$$(echo $$name | sed "s/_RVT_/_$${flavour}VT_/"); \
	    done; \
	done
	cp $(PLATFORM_DIR)/verilog/stdcell/empty.v $(CHECKS_DIR)/cells/
	ls $(abspath $(CHECKS_DIR)/cells)/*.v > $@

# Utilization
# The starting utilization applies to the netlist that enters placement, after
# the scan swap. The outline was frozen at 52% and stays the SoC's slot, so the
# check holds the outline and a utilization of at most 52%. The spare cells
# count into it, and since the flow adds them after global placement their
# area comes from the detailed placement's DEF. The final layout is reported
# without a bar, since repair and the clock tree have added cells.
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
UTILIZATION = $(PYTHON) scripts/utilization.py --lef $(CHECK_LEFS) --halo 4.5 2.0 0 0
UTILIZATION_PLACED_DEF ?= $(FLOW_DIR)/5_scan_swap.def
UTILIZATION_SPARES_DEF ?= $(FLOW_DIR)/8_detail_place.def
UTILIZATION_FINAL_DEF ?= $(FLOW_DIR)/final.def

# The frozen outline of the block's settings; a block not frozen yet is held
# to the bar alone
UTILIZATION_OUTLINE := $(shell sed -n 's/^set outline_frozen {\(.*\)}/\1/p' $(FLOW_SETTINGS) | tail -n 1)

utilization: $(UTILIZATION_PLACED_DEF) $(UTILIZATION_SPARES_DEF)
	$(UTILIZATION) --max 52 $(if $(UTILIZATION_OUTLINE),--die $(UTILIZATION_OUTLINE)) $< --spares $(UTILIZATION_SPARES_DEF)

utilization-final: $(UTILIZATION_FINAL_DEF)
	$(UTILIZATION) $<

utilization_case = status=0; $(UTILIZATION) --target 52 --tolerance 1 tests/cases/$(1) \
    > $(CHECKS_DIR)/utilization/$(1).txt || status=$$?; \
    if [ $$status -ne $(2) ] || ! grep -q "$(3)" $(CHECKS_DIR)/utilization/$(1).txt; then \
        cat $(CHECKS_DIR)/utilization/$(1).txt; echo "utilization-test: $(1) gave exit $$status, expected $(2)"; exit 1; \
    fi; echo "utilization-test: $(1) exit $$status as expected"

utilization_max_case = status=0; $(UTILIZATION) --die $(2) --max $(3) tests/cases/$(1) $(6) \
    > $(CHECKS_DIR)/utilization/$(1)_$(3).txt || status=$$?; \
    if [ $$status -ne $(4) ] || ! grep -q "$(5)" $(CHECKS_DIR)/utilization/$(1)_$(3).txt; then \
        cat $(CHECKS_DIR)/utilization/$(1)_$(3).txt; echo "utilization-test: $(1) under $(3)% gave exit $$status, expected $(4)"; exit 1; \
    fi; echo "utilization-test: $(1) under $(3)% exit $$status as expected"

utilization-test:
	mkdir -p $(CHECKS_DIR)/utilization
	@$(call utilization_case,utilization_pass.def,0,PASS: 52.10%)
	@$(call utilization_case,utilization_crowded.def,1,FAIL: 60.18% is outside 51 to 53%)
	@$(call utilization_case,utilization_truncated.def,2,ERROR: .*no complete COMPONENTS)
	@$(call utilization_max_case,utilization_pass.def,42.444 86.400,53,0,PASS: 52.10% is at most 53% in the frozen outline)
	@$(call utilization_max_case,utilization_pass.def,42.444 86.400,52,1,FAIL: 52.10% is above 52%)
	@$(call utilization_max_case,utilization_moved_outline.def,42.444 86.400,53,1,FAIL: the die is 42.768 x 86.400 um)
	@$(call utilization_max_case,utilization_pass.def,42.444 86.400,55,0,PASS: 54.46% is at most 55%,--spares tests/cases/utilization_spares.def)
	@grep -q "^  spare cells  *2 of 0.4 um2 from tests/cases/utilization_spares.def" $(CHECKS_DIR)/utilization/utilization_pass.def_55.txt
	@$(call utilization_max_case,utilization_pass.def,42.444 86.400,54,1,FAIL: 54.46% is above 54%,--spares tests/cases/utilization_spares.def)
	@$(call utilization_max_case,utilization_spares.def,42.444 86.400,55,2,ERROR: .* holds 2 spare cells already,--spares tests/cases/utilization_spares.def)

# Scan shift
# The chains are traced through the netlist and held to the stitcher's
# report, then every chain shifts a pattern in the simulator.
SCAN_NAME ?= placed
SCAN_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
SCAN_REPORT ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR = $(CHECKS_DIR)/scan/$(SCAN_NAME)
SCAN_TRACE = $(PYTHON) scripts/scan_shift.py --chains 16

scan-trace: $(SCAN_NETLIST) $(SCAN_REPORT)
	mkdir -p $(SCAN_DIR)
	$(SCAN_TRACE) $(SCAN_NETLIST) --report $(SCAN_REPORT) --args $(SCAN_DIR)/chains.args

scan-shift: scan-trace $(CHECK_CELLS)
	$(call sim_scan,$(SCAN_NETLIST),$(SCAN_DIR)/chains.args,$(SCAN_DIR)/shift.log)
	@grep '^scan: chain' $(SCAN_DIR)/shift.log
	@$(call sim_passed,$(SCAN_DIR)/shift.log,scan shift)
	@echo "scan shift: PASS on $(SCAN_NETLIST)"

scan-shift-final:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_NAME=final SCAN_NETLIST=$(FLOW_DIR)/final.v \
	    SCAN_REPORT=$(FLOW_DIR)/scan_chains_ordered.txt

# Each case breaks a copy of the placed netlist. The trace must name the
# broken chain, and the simulation, which still expects the chains of the
# intact netlist, must see the wrong bits at that chain's output.
scan_case = $(SCAN_TRACE) $(SCAN_NETLIST) --break-case tests/cases/$(1).txt --out $(CHECKS_DIR)/scan/$(1)/net.v \
        || exit 1; \
    status=0; $(SCAN_TRACE) $(CHECKS_DIR)/scan/$(1)/net.v > $(CHECKS_DIR)/scan/$(1)/trace.txt || status=$$?; \
    cat $(CHECKS_DIR)/scan/$(1)/trace.txt; \
    test $$status -eq 1 && grep -qE '^FAIL: chain $(2) ' $(CHECKS_DIR)/scan/$(1)/trace.txt \
        || { echo "scan-shift-test: the trace of $(1) did not fail on chain $(2)"; exit 1; }; \
    $(call sim_scan,$(CHECKS_DIR)/scan/$(1)/net.v,$(SCAN_DIR)/chains.args,$(CHECKS_DIR)/scan/$(1)/shift.log); \
    grep '^scan: chain' $(CHECKS_DIR)/scan/$(1)/shift.log | grep -v ' 0 mismatches'; \
    $(call sim_caught,$(CHECKS_DIR)/scan/$(1)/shift.log,^scan: chain $(2) length .* [1-9][0-9]* mismatches,$(1)); \
    echo "scan-shift-test: $(1) caught on chain $(2)"

# The trace alone on small netlists: an unused spare flop outside the chains
# is expected, while any other flop outside them fails, and so does a used
# spare left out. A spare stitched in through SI and SE is a chain member,
# but one stitched by SI alone fails.
scan_trace_case = status=0; $(PYTHON) scripts/scan_shift.py --chains 1 tests/cases/$(1) \
        > $(CHECKS_DIR)/scan/trace_$(1).txt || status=$$?; \
    if [ $$status -ne $(2) ] || ! grep -q "$(3)" $(CHECKS_DIR)/scan/trace_$(1).txt; then \
        cat $(CHECKS_DIR)/scan/trace_$(1).txt; echo "scan-trace-test: $(1) gave exit $$status, expected $(2)"; exit 1; \
    fi; echo "scan-trace-test: $(1) exit $$status as expected"

scan-trace-test:
	mkdir -p $(CHECKS_DIR)/scan
	@$(call scan_trace_case,scan_spares.v,0,^PASS: 1 chains$(comma) 2 scan flops$(comma) 1 unused spare flops outside them)
	@$(call scan_trace_case,scan_spares_unchained.v,1,^FAIL: 1 scan flops are in no chain$(comma) such as u_core.q\[2\])
	@$(call scan_trace_case,scan_spares_chained.v,1,^FAIL: spare flop spare_c00_dff_clk_0 is in chain 0 but its SE is still on a tie net)
	@$(call scan_trace_case,scan_spares_used.v,1,^FAIL: spare flop spare_c00_dff_clk_0 is in no chain but its D is on d$(comma) not a tie net)
	@$(call scan_trace_case,scan_spares_stitched.v,0,^PASS: 1 chains$(comma) 3 scan flops (1 of them spares))

scan-shift-test: scan-trace-test scan-trace $(CHECK_CELLS)
	mkdir -p $(CHECKS_DIR)/scan/scan_cut_link $(CHECKS_DIR)/scan/scan_swap_links
	@$(call scan_case,scan_cut_link,5)
	@$(call scan_case,scan_swap_links,3)

# Four-state reset
# Both resets for their minimum lengths from an unknown start, then from
# random two-state starts, on the RTL and on the netlists. Every run must pass
# and all must end with the same signature of the control outputs.
RESET_DIR := $(CHECKS_DIR)/reset
RESET_MEMORY_MODEL ?= tb/models/fakeram_256x128.sv
RESET_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
RESET_PLACED_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
RESET_SEEDS ?= 1 2

$(RESET_DIR)/rtl.f: $(DESIGN_JSON)
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) > $@

reset-xcheck: $(RESET_DIR)/rtl.f $(CHECK_CELLS) $(RESET_SYNTH_NETLIST) $(RESET_PLACED_NETLIST)
	rm -f $(RESET_DIR)/*.log $(RESET_DIR)/*.status
	$(call sim_reset_rtl,$(RESET_DIR)/rtl.f,$(RESET_DIR)/rtl.log)
	$(foreach seed,$(RESET_SEEDS),$(call sim_reset_rtl_random,$(RESET_DIR)/rtl.f,$(seed),$(RESET_DIR)/rtl_random$(seed).log);)
	$(call sim_reset_gates,$(RESET_SYNTH_NETLIST),$(RESET_DIR)/synth.log)
	$(call sim_reset_gates_random,$(RESET_SYNTH_NETLIST),1,$(RESET_DIR)/synth_random1.log)
	$(call sim_reset_gates,$(RESET_PLACED_NETLIST),$(RESET_DIR)/placed.log)
	@for log in $(RESET_DIR)/*.log; do \
	    echo "$$(basename $$log .log): exit $$(cat $$log.status), $$(grep '^BENCH' $$log | tail -n 1)," \
	        "$$(grep '^SIGNATURE' $$log)"; \
	done
	@for log in $(RESET_DIR)/*.log; do $(call sim_passed,$$log,reset x-check); done
	@test $$(cat $(RESET_DIR)/*.log | grep '^SIGNATURE' | sort -u | wc -l) -eq 1 \
	    || { echo "reset x-check: FAIL, the control outputs differ between start states"; exit 1; }
	@echo "reset x-check: PASS"

# A patched copy of the apply unit leaves cal_valid's register without reset.
reset-xcheck-test: $(CHECK_CELLS)
	rm -rf $(RESET_DIR)/apply_valid_unreset
	mkdir -p $(RESET_DIR)/apply_valid_unreset
	cp -r rtl $(RESET_DIR)/apply_valid_unreset/
	patch --quiet -d $(RESET_DIR)/apply_valid_unreset -p1 < tests/cases/reset_apply_valid_unreset.patch
	printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(addprefix $(RESET_DIR)/apply_valid_unreset/,$(RTL_FILES)) \
	    > $(RESET_DIR)/apply_valid_unreset/rtl.f
	$(call sim_reset_rtl,$(RESET_DIR)/apply_valid_unreset/rtl.f,$(RESET_DIR)/apply_valid_unreset/run.log)
	@grep -m 3 'cal_valid is' $(RESET_DIR)/apply_valid_unreset/run.log || true
	@$(call sim_caught,$(RESET_DIR)/apply_valid_unreset/run.log,^xcheck: cycle [0-9]+: cal_valid is x,reset-xcheck-test)
	@echo "reset-xcheck-test: the unreset cal_valid register was caught"

# Clock gate enables in reset
# The four-state check cannot see a gate whose enable lacks its reset term,
# because the simulator takes a clock that goes from 0 to X as an edge. Here
# every gate's enable is proven 1 while its domain's rst_sync_n and scan_en are
# 0, over all register values and inputs.
GATE_RESET_DIR := $(CHECKS_DIR)/gate_reset
GATE_RESET = $(PYTHON) scripts/gate_reset_check.py --design $(DESIGN_JSON) --gate-cell ICGx1_ASAP7_75t_R \
    --box ICGx1_ASAP7_75t_R=tb/models/ICGx1_ASAP7_75t_R.sv --box fakeram_256x128=$(RESET_MEMORY_MODEL) \
    $(foreach model,$(CLOCK_MUX_MODELS),--box $(basename $(notdir $(model)))=$(model)) \
    --domain clk=u_clkrst.u_reset_sync_clk.rst_sync_n \
    --domain u_clkrst.u_aclk_mux.clk_out=u_clkrst.u_reset_sync_aclk.rst_sync_n \
    --scan-enable scan_en --timeout 300

# GATE_RESET_SOURCE names another copy of the sources, such as a patched one.
GATE_RESET_SOURCE ?=

gate-reset-check:
	$(GATE_RESET) $(if $(GATE_RESET_SOURCE),--source-root $(GATE_RESET_SOURCE)) --out $(GATE_RESET_DIR)/rtl

# Each case leaves one gate of a patched RTL copy without its own domain's
# reset term and must fail on that gate alone.
gate_reset_case = rm -rf $(GATE_RESET_DIR)/$(1); mkdir -p $(GATE_RESET_DIR)/$(1); cp -r rtl $(GATE_RESET_DIR)/$(1)/; \
    patch --quiet --no-backup-if-mismatch -d $(GATE_RESET_DIR)/$(1) -p1 < tests/cases/$(1).patch || exit 1; \
    status=0; $(GATE_RESET) --source-root $(GATE_RESET_DIR)/$(1) --out $(GATE_RESET_DIR)/$(1)/proof \
        > $(GATE_RESET_DIR)/$(1)/report.txt || status=$$?; \
    grep --no-group-separator -A1 -E 'FAILED$$|^ERROR:' $(GATE_RESET_DIR)/$(1)/report.txt; \
    test $$status -eq 1 && grep -qE '^$(2) +clk +FAILED' $(GATE_RESET_DIR)/$(1)/report.txt \
        && grep -qE '^FAIL: 1 of [0-9]+ clock gates' $(GATE_RESET_DIR)/$(1)/report.txt \
        || { echo "gate-reset-check-test: $(1) gave exit $$status, not a failure of $(2) alone"; exit 1; }; \
    echo "gate-reset-check-test: $(1) caught"

gate-reset-check-test: gate-reset-check
	@$(call gate_reset_case,gate_reset_core_unreset,u_clkrst\.g_lane_gate\[0\]\.u_core_gate\.u_icg)
	@$(call gate_reset_case,gate_reset_smoother_aclk_reset,u_clkrst\.u_smoother_gate\.u_icg)
	@echo "gate-reset-check-test: PASS"

# Clock slew
# Every pin of the clock networks on the final layout, at each corner and in
# each mode, against the clock-path limit that the mode's constraints set.
CLOCK_SLEW_DIR := $(CHECKS_DIR)/clock_slew
CLOCK_SLEW_DEF ?= $(FLOW_DIR)/final.def
CLOCK_SLEW_SPEF ?= $(FLOW_DIR)/final.spef
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := slow typical fast
CLOCK_SLEW = $(PNR) -exit -no_splash -threads 1 scripts/clock_slew.tcl
clock_slew_run = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(3) CLOCK_DEF=$(4) CLOCK_SPEF=$(5) CLOCK_REPORT=$(6).rpt \
    TMPDIR=/tmp $(CLOCK_SLEW) > $(6).log 2>&1

clock-slew: $(CLOCK_SLEW_DEF) $(CLOCK_SLEW_SPEF)
	rm -rf $(CLOCK_SLEW_DIR)
	mkdir -p $(CLOCK_SLEW_DIR)
	@status=0; \
	for mode in $(CLOCK_SLEW_MODES); do for corner in $(CLOCK_SLEW_CORNERS); do \
	    report=$(CLOCK_SLEW_DIR)/$${mode}_$${corner}; \
	    $(call clock_slew_run,$$mode,$$corner,constraints/$$mode.sdc,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SPEF),$$report) \
	        || status=1; \
	    grep -hE '^(PASS|FAIL|ERROR):' $$report.log || { tail -n 5 $$report.log; status=1; }; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "clock slew: FAIL, reports in $(CLOCK_SLEW_DIR)"; exit 1; fi
	@echo "clock slew: PASS in $(words $(CLOCK_SLEW_MODES)) modes at $(words $(CLOCK_SLEW_CORNERS)) corners"

# Each case runs on the final layout at the slow corner and must fail for
# its own reason.
clock_slew_case = status=0; $(call clock_slew_run,func,slow,$(2),$(3),$(4),$(CLOCK_SLEW_DIR)/test/$(1)) || status=$$?; \
    if [ $$status -ne $(5) ] || ! grep -qE "$(6)" $(CLOCK_SLEW_DIR)/test/$(1).log; then \
        tail -n 5 $(CLOCK_SLEW_DIR)/test/$(1).log; echo "clock-slew-test: $(1) gave exit $$status, expected $(5)"; exit 1; \
    fi; grep -hE '^(FAIL|ERROR):' $(CLOCK_SLEW_DIR)/test/$(1).log; echo "clock-slew-test: $(1) exit $$status as expected"

clock-slew-test: $(CLOCK_SLEW_DEF) $(CLOCK_SLEW_SPEF)
	rm -rf $(CLOCK_SLEW_DIR)/test
	mkdir -p $(CLOCK_SLEW_DIR)/test
	@$(call clock_slew_case,clock_slew_tight,tests/cases/clock_slew_tight.sdc,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SPEF),1,^FAIL: [0-9]+ clock network pins over the limit in func at slow.*limit 30.0 ps)
	@$(call clock_slew_case,clock_slew_no_limit,tests/cases/clock_slew_no_limit.sdc,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SPEF),2,^ERROR: .* sets no clock slew limit)
	@$(call clock_slew_case,clock_slew_no_clock_pins,tests/cases/clock_slew_no_clock_pins.sdc,$(CLOCK_SLEW_DEF),$(CLOCK_SLEW_SPEF),2,^ERROR: clock clk reaches no register or memory clock pin)
	@$(call clock_slew_case,clock_slew_no_spef,constraints/func.sdc,$(CLOCK_SLEW_DEF),tests/cases/clock_slew_absent.spef,2,^ERROR: cannot read the parasitics)
	@echo "clock-slew-test: PASS"

# Spare cells
# Kinds by cluster, tie cells and their load, open outputs, clock-tree leaves
# and reach, on the final layout against the spare group of the flow settings.
# After a metal fix, SPARE_USED names the file that lists the spares it took.
SPARE_DIR := $(CHECKS_DIR)/spares
SPARE_DEF ?= $(FLOW_DIR)/final.def
SPARE_SETTINGS ?= $(FLOW_SETTINGS)
SPARE_LEFS := $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARE_CHECK = $(PYTHON) scripts/spare_check.py --lef $(SPARE_LEFS) --approved $(CELLS_DIR)/approved.txt
SPARE_NAME = $(notdir $(basename $(SPARE_DEF)))
SPARE_USED ?=

spare-check: $(SPARE_DEF) $(CELLS_DIR)/dont_use.txt $(SPARE_USED)
	mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) $(SPARE_DEF) --settings $(SPARE_SETTINGS) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	    --report $(SPARE_DIR)/$(SPARE_NAME).txt --map $(SPARE_DIR)/$(SPARE_NAME)_map.txt

# The pass case holds every rule; each other case breaks one and must fail
# with its own message, or must be refused as unreadable. A used spare passes
# only with the change's list, and the list may name nothing but spares.
spare_out = $(SPARE_DIR)/test/$(1)$(if $(2),_$(basename $(2)))$(if $(3),_$(basename $(3))).txt
spare_case = status=0; $(SPARE_CHECK) tests/cases/$(1) --settings tests/cases/$(or $(4),spare_settings.tcl) \
        $(if $(5),--used tests/cases/$(5)) > $(call spare_out,$(1),$(4),$(5)) || status=$$?; \
    if [ $$status -ne $(2) ] || ! grep -q "$(3)" $(call spare_out,$(1),$(4),$(5)); then \
        cat $(call spare_out,$(1),$(4),$(5)); echo "spare-check-test: $(1) gave exit $$status, expected $(2)"; exit 1; \
    fi; grep -m 1 -E "^(PASS|FAIL|ERROR)" $(call spare_out,$(1),$(4),$(5)) | cut -c 1-150; \
    echo "spare-check-test: $(1) $(if $(4),with $(4) )$(if $(5),used $(5) )exit $$status as expected"

spare-check-test: $(CELLS_DIR)/dont_use.txt
	mkdir -p $(SPARE_DIR)/test
	@$(call spare_case,spare_pass.def,0,^PASS: 19 spares in 2 clusters)
	@grep -q "^c00 .* 10   yes   no  *0.83 " $(SPARE_DIR)/test/spare_pass.def.txt
	@grep -q "^c01 .* 9    no  yes  *0.00  *11.2$$" $(SPARE_DIR)/test/spare_pass.def.txt
	@grep -q "^Largest tie load 5.61 fF (limit 23 fF) on spare_c00_tielo_1_net: 8 pins 5.09 fF and 3.0 um" \
	    $(SPARE_DIR)/test/spare_pass.def.txt
	@$(call spare_case,spare_missing_kind.def,1,^FAIL: spare kinds missing from their clusters: 1$(comma) first c00 nand2 (0 of 1))
	@$(call spare_case,spare_missing_extra.def,1,^FAIL: spare kinds missing from their clusters: 1$(comma) first c00 dff_clk (1 of 2))
	@$(call spare_case,spare_missing_aclk.def,1,^FAIL: spare kinds missing from their clusters: 1$(comma) first c01 dff_aclk (0 of 1))
	@$(call spare_case,spare_wrong_master.def,1,^FAIL: spares off the approved list or of the wrong master: 1$(comma) first spare_c01_nand2_0 is NAND2x1_ASAP7_75t_L)
	@$(call spare_case,spare_withdrawn.def,1,^FAIL: spares off the approved list .*spare_c00_inv_0 (INVxp33_ASAP7_75t_R) is off the approved list,spare_settings_withdrawn.tcl)
	@$(call spare_case,spare_foreign_tie.def,1,^FAIL: spare inputs not on a tie net of their own cluster: 1$(comma) first spare_c00_ao22_0/B2 on spare_c01_tielo_0_net)
	@$(call spare_case,spare_untied.def,1,^FAIL: spare inputs not on a tie net of their own cluster: 1$(comma) first spare_c01_nand2_0/B on _0001_)
	@$(call spare_case,spare_missing_tiehi.def,1,^FAIL: spare kinds missing from their clusters: 1$(comma) first c01 tiehi (0))
	@$(call spare_case,spare_tiehi_input.def,0,^PASS: 19 spares in 2 clusters)
	@$(call spare_case,spare_tie_overloaded.def,1,^FAIL: spare tie nets loaded over 23 fF: 1$(comma) first spare_c01_tielo_0_net 25.26 fF (8 pins 4.50 fF$(comma) 120.0 um))
	@$(call spare_case,spare_tie_unrouted.def,2,^ERROR: 1 tie nets with loads have no routing in the DEF$(comma) such as spare_c00_tielo_0_net)
	@$(call spare_case,spare_tie_crowded.def,1,^FAIL: spare tie cells driving more than 8 pins: 1$(comma) first spare_c01_tielo_0 drives 14 pins)
	@$(call spare_case,spare_loaded_output.def,1,^FAIL: spare outputs with a load: 1$(comma) first spare_c01_nand2_0/Y on _0004_)
	@$(call spare_case,spare_clock_root.def,1,^FAIL: spare flip-flops not on a leaf .* spare_c00_dff_clk_0 is on the root net clk)
	@$(call spare_case,spare_clock_gated.def,1,^FAIL: spare flip-flops not on a leaf .* spare_c01_dff_clk_0 is behind the clock gate u_clkrst._19_)
	@$(call spare_case,spare_clock_wrong.def,1,^FAIL: spare flip-flops not on a leaf .* spare_c01_dff_aclk_0 traces to clk$(comma) not aclk)
	@$(call spare_case,spare_unplaced.def,1,^FAIL: spares not placed and held FIRM or FIXED: 1$(comma) first spare_c01_inv_1)
	@$(call spare_case,spare_used.def,0,^PASS: 19 spares .*$(comma) 1 used by a change,,spare_used.txt)
	@$(call spare_case,spare_used.def,1,^FAIL: spare inputs not on a tie net of their own cluster: 1$(comma) first spare_c01_nand2_0/B on _0002_)
	@$(call spare_case,spare_used_moved.def,1,^FAIL: spares not placed and held FIRM or FIXED: 1$(comma) first spare_c01_nand2_0 (PLACED),,spare_used.txt)
	@$(call spare_case,spare_used.def,2,^ERROR: tests/cases/spare_used_not_spare.txt:3: u_apply._201_ is not a spare cell,,spare_used_not_spare.txt)
	@$(call spare_case,spare_far.def,1,^FAIL: kinds with a cell farther than 15 um .* first inv 18.0 um from u_regs._204_)
	@$(call spare_case,spare_north_clock.def,0,^PASS: 19 spares in 2 clusters)
	@grep -q "^clock and port buffers above the memory row, left out of the reach *1$$" $(SPARE_DIR)/test/spare_north_clock.def.txt
	@$(call spare_case,spare_north_port.def,0,^PASS: 19 spares in 2 clusters)
	@grep -q "^clock and port buffers above the memory row, left out of the reach *1$$" $(SPARE_DIR)/test/spare_north_port.def.txt
	@$(call spare_case,spare_north_logic.def,1,^FAIL: kinds with a cell farther than 15 um .* from u_regs._205_)
	@$(call spare_case,spare_truncated.def,2,^ERROR: .* the DEF is truncated)
	@$(call spare_case,spare_unparsed.def,2,^ERROR: .*spare_unparsed.def:16: unparsed component)
	@$(call spare_case,spare_wiring_unparsed.def,2,^ERROR: .*spare_wiring_unparsed.def:71: unparsed point in the wiring of net spare_c00_tielo_0_net)
	@$(call spare_case,spare_unknown_master.def,2,^ERROR: component u_apply._202_ has master INVx1_ASAP7_75t_Q$(comma) which no LEF)
	@$(call spare_case,spare_absent.def,2,^ERROR: cannot read DEF tests/cases/spare_absent.def)
	@$(call spare_case,spare_pass.def,2,^ERROR: the flow settings have no spare_tie_pins,spare_settings_incomplete.tcl)
	@echo "spare-check-test: PASS"

# Power by class
# Sign-off's power table of the workload, split by class of instance on the
# final layout. The clock network is taken from the DEF's clock nets, and the
# classes must add up to sign-off's total.
POWER_DIR := $(FLOW_DIR)/reports
POWER_SIGNOFF ?= $(BUILD)/signoff-$(BLOCK)
POWER_DEF ?= $(FLOW_DIR)/final.def
POWER_CONFIG ?= signoff/$(BLOCK).toml
POWER_REPORT ?= $(POWER_DIR)/power_classes.txt
POWER_CLASSES = $(PYTHON) scripts/power_classes.py --lef $(SPARE_LEFS)

power-classes:
	mkdir -p $(dir $(POWER_REPORT))
	$(POWER_CLASSES) --signoff $(POWER_SIGNOFF) --def $(POWER_DEF) --config $(POWER_CONFIG) > $(POWER_REPORT).new \
	    || { cat $(POWER_REPORT).new; rm -f $(POWER_REPORT).new; exit 1; }
	@mv $(POWER_REPORT).new $(POWER_REPORT)
	@cat $(POWER_REPORT)

# The small layout holds one instance or more of every class. Each other case
# must fail for its own reason: a table cut short, a total that the classes
# miss, names that no rule knows, a DEF that sign-off did not read, and a
# sign-off folder that is not there.
power_out = $(POWER_DIR)/test/$(1)$(if $(filter-out $(1),$(2)),_$(2)).txt
power_case = status=0; $(POWER_CLASSES) --signoff tests/cases/$(1) --def tests/cases/$(2)/final.def \
        --config tests/cases/power_config.toml > $(call power_out,$(1),$(2)) || status=$$?; \
    if [ $$status -ne $(3) ] || ! grep -qE '$(4)' $(call power_out,$(1),$(2)); then \
        cat $(call power_out,$(1),$(2)); echo "power-classes-test: $(1) gave exit $$status, expected $(3)"; exit 1; \
    fi; grep -m 1 -E '^(PASS|FAIL|ERROR)' $(call power_out,$(1),$(2)) | cut -c 1-150; \
    echo "power-classes-test: $(1) on $(2) exit $$status as expected"

power-classes-test:
	mkdir -p $(POWER_DIR)/test
	@$(call power_case,power_pass,power_pass,0,^PASS: 15 instances in 9 classes$(comma) each once)
	@grep -qE '^clock network +3 +0\.037 ' $(call power_out,power_pass,power_pass)
	@grep -qE '^memories +1 +4\.282 ' $(call power_out,power_pass,power_pass)
	@$(call power_case,power_truncated,power_pass,2,^ERROR: .*power_truncated/power/instances.tsv:9: unparsed row)
	@$(call power_case,power_mismatch,power_pass,1,^FAIL: the classes add up to 4.320 mW against sign-off.s 4.370 mW)
	@$(call power_case,power_unclassed,power_unclassed,1,^FAIL: 2 instances that no class takes$(comma) such as split5 .*clock-tree names on no clock net: 1$(comma) such as clkbuf_1_clk)
	@$(call power_case,power_pass,power_unclassed,2,^ERROR: .* is not the DEF that sign-off read)
	@$(call power_case,power_absent,power_pass,2,^ERROR: cannot read tests/cases/power_absent/report.json)
	@echo "power-classes-test: PASS"
