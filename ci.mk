# Continuous integration: the checks of every landing, in about twenty minutes

CI_JOBS ?= 8
PLACED_DEF := $(FLOW_DIR)/8_detail_place.def

.PHONY: ci ci-function ci-update-path ci-gate-reset ci-early ci-cells-placed ci-eco-function

ci:
	bash scripts/ci_steps.sh

# Sign-off's function group on the sources: lock, design, bench, coverage and mutants
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff-function

# Ingest, bank and gather unit test, on the RTL and on its patched cases
ci-update-path:
	BUILD=$(BUILD)/units tests/run_units.sh update_path_tb
	BUILD=$(BUILD)/units tests/run_units.sh update_path_tb --expect-fail --patch tests/cases/ingest_pairing_any_group.patch
	BUILD=$(BUILD)/units tests/run_units.sh update_path_tb --expect-fail \
	    --patch tests/cases/ingest_held_gate_open_after_reset.patch

# Clock gate enables in reset, on the RTL and its patched cases
ci-gate-reset: gate-reset-check-test

# Constraints and taps of the placed layout, in both modes at every corner
ci-early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) -j $(CI_JOBS) --out $(BUILD)/signoff-early

ci-cells-placed: $(PLACED_DEF)
	$(MAKE) cells-check CELLS_DESIGN=$(PLACED_DEF)

# Release 1.2: sign-off's lock, design and bench checks on the patched copy;
# its coverage and mutants run in the full sign-off
ci-eco-function: eco-source
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff-eco-function
