# Tool commands, and the recipes that hold their options

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
PNR ?= $(LAYPNR)

# Slow-corner libraries, the first flavour first
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ss_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
SS_LIBS := $(foreach flavour,$(VT_FLAVOURS),$(call ss_libs,$(flavour)))
SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Synthesis
# DFFHQx4 has no scan twin, so the scan swap could not replace it.
SYNTH_DIR := $(BUILD)/synth
SYNTH_EXTRA_DONT_USE := DFFHQx4_ASAP7_75t_*
SYNTH_UNITS := clkrst ingest bank gather lane smoother coef apply regs regs_bridge
# A unit keeps its border once another file instantiates it; gatesyn refuses to keep a module that is not used.
instantiated = $(shell grep -lE '^\s*$(1)\s+(\#|\w)' $(filter-out %/$(1).sv,$(RTL_FILES)) /dev/null)
SYNTH_KEEP := $(foreach unit,$(SYNTH_UNITS),$(if $(call instantiated,$(unit)),$(unit)))

$(SYNTH_DIR)/$(TOP).v: $(call content,$(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl) $(CELLS_DIR)/dont_use.txt
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE=$(CELLS_DIR)/dont_use.txt SYNTH_EXTRA_DONT_USE="$(SYNTH_EXTRA_DONT_USE)" \
	SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_RESETS="$(RESET_PORTS)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log

# Equivalence
# eqcheck refuses paths through symbolic links and inputs in its working folder, so each job runs in the real
# build folder with its inputs in in/. Scan outputs are compared by the shift simulation, not here.
EQ_NAME ?= synth
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_BUDGET_S ?= 3600
EQ_CONSTANTS ?= scan_en: 0
EQ_DIR = $(realpath $(BUILD))/eqcheck/$(EQ_NAME)
quoted_list = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

.PHONY: equivalence equivalence-place equivalence-release
equivalence:
	@test -f $(EQ_NETLIST) || { echo "eqcheck: no netlist $(EQ_NETLIST)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	printf '`define %s %s\n' $(subst =, ,$(RTL_DEFINES)) > $(EQ_DIR)/in/defines.svh
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(if $(RTL_DEFINES),$(EQ_DIR)/in/defines.svh) $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	$(if $(EQ_HINTS),cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints)
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    -e "s|@LIBS@|$(call quoted_list,$(SS_LIBS) $(SRAM_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(CLOCK_PORTS))|" \
	    -e "s|@HINTS@|$(if $(EQ_HINTS),'in/hints')|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 5 eqcheck.log; \
	    echo "eqcheck exit $$status"; test $$status -eq 0

equivalence-place:
	$(MAKE) equivalence EQ_NAME=place EQ_NETLIST=$(FLOW_DIR)/8_detail_place.v

# Functional mode against an earlier release's RTL
# The synthesized netlist, with test_mode and scan_en held at 0, must equal
# the RTL of EQ_RELEASE, taken from the repository's history.
EQ_RELEASE ?= 5d21908
EQ_RELEASE_DIR = $(realpath $(BUILD))/release-rtl
equivalence-release:
	rm -rf $(EQ_RELEASE_DIR)
	mkdir -p $(EQ_RELEASE_DIR)
	git archive $(EQ_RELEASE) rtl $(DESIGN_JSON) | tar -x -C $(EQ_RELEASE_DIR)
	$(MAKE) equivalence EQ_NAME=release EQ_HINTS= EQ_CONSTANTS="scan_en: 0, test_mode: 0" \
	    RTL_FILES="$$(cd $(EQ_RELEASE_DIR) && $(PYTHON) -c 'import json; print(" ".join("$(EQ_RELEASE_DIR)/" + f for f in json.load(open("$(DESIGN_JSON)"))["files"]))')"
