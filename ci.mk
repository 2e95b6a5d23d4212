# Continuous integration: the checks of every landing, in about twenty minutes

CI_JOBS ?= 8
PLACED_DEF := $(FLOW_DIR)/8_detail_place.def

.PHONY: ci ci-function ci-update-path ci-gate-reset ci-early ci-cells-placed ci-units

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

# The register file's unit test
ci-units:
	BUILD=$(BUILD)/units tests/run_units.sh register_tb

# Clock gate enables in reset, on the RTL and its patched cases
ci-gate-reset: gate-reset-check-test

# Constraints and taps of the placed layout, in both modes at every corner
ci-early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) -j $(CI_JOBS) --out $(BUILD)/signoff-early

ci-cells-placed: $(PLACED_DEF)
	$(MAKE) cells-check CELLS_DESIGN=$(PLACED_DEF)
