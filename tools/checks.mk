# Simulator runs of the project's own sign-off checks. Each leaves its log,
# and its exit status in LOG.status for checks.mk to judge.

POPPY ?= poppy
CHECK_THREADS ?= 3
CHECK_SIM_TIMEOUT ?= 1200
CHECK_SIM = TMPDIR=/tmp timeout $(CHECK_SIM_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --seed 1

# Netlists run with the kit's cell models and without their specify blocks.
check_gates = -f $(CHECK_CELLS) -nospecify
check_random_start = --two-state=random:$(1) --two-state-module $(TOP)
check_run = status=0; $(CHECK_SIM) --top $(1) $(2) > $(3) 2>&1 || status=$$?; echo $$status > $(3).status

# netlist, chain plusargs, log
sim_scan = $(call check_run,scan_shift_tb,$(check_gates) $(1) scripts/scan_shift_tb.sv -f $(2),$(3))

# RTL file list or netlist, seed where it applies, log. The clock gate
# wrapper instantiates a kit cell, so the RTL runs read the cell models too.
reset_sources = -f $(CHECK_CELLS) $(RESET_MEMORY_MODEL) $(1) scripts/reset_xcheck_tb.sv
sim_reset_rtl = $(call check_run,reset_xcheck_tb,$(call reset_sources,-f $(1)),$(2))
sim_reset_rtl_random = $(call check_run,reset_xcheck_tb,$(call reset_sources,-f $(1)) $(call check_random_start,$(2)),$(3))
sim_reset_gates = $(call check_run,reset_xcheck_tb,$(call reset_sources,$(1)) -nospecify,$(2))
sim_reset_gates_random = $(call check_run,reset_xcheck_tb,$(call reset_sources,$(1)) -nospecify \
    $(call check_random_start,$(2)),$(3))
