# Continuous integration: the checks of every landing, in about twenty minutes

CI_JOBS ?= 8
PLACED_DEF := $(FLOW_DIR)/8_detail_place.def

.PHONY: ci ci-function ci-gate-reset ci-early ci-cells-placed

ci:
	bash scripts/ci_steps.sh

# Sign-off's function group on the sources: lock, design, bench, coverage and mutants
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff-function

# Clock gate enables in reset, on the RTL and its patched cases
ci-gate-reset: gate-reset-check-test

# Constraints and taps of the placed layout, in both modes at every corner
ci-early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) -j $(CI_JOBS) --out $(BUILD)/signoff-early

ci-cells-placed: $(PLACED_DEF)
	$(MAKE) cells-check CELLS_DESIGN=$(PLACED_DEF)
