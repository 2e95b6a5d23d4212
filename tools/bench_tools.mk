# Simulator recipes of the top-level testbench and the model check (Verilator)

VERILATOR ?= verilator
BENCH_JOBS ?= 3
VERILATOR_BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style

# a random start state for the resets run
BENCH_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+7

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	TMPDIR=/tmp $(VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	    -o $(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -E "%Error|error:" $(BENCH_DIR)/build.log | head -n 20; exit 1; }

# A run passes when it exits 0 and its last BENCH line is BENCH PASS.
bench_run = mkdir -p $(BENCH_DIR)/runs; start=$$(date +%s.%N); \
    $(BENCH_DIR)/obj/$(BENCH_TOP) +test=$(1) $(BENCH_PLUSARGS_$(1)) +period_ns=$(BENCH_PERIOD_NS) \
    > $(BENCH_DIR)/runs/$(1).log 2>&1; status=$$?; end=$$(date +%s.%N); \
    verdict=$$(grep '^BENCH' $(BENCH_DIR)/runs/$(1).log | tail -n 1); \
    printf '%-13s %6.2f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict (exit $$status)}"; \
    test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory bench-one RUN=$$run BENCH_NO_BUILD=1 || failed=$$((failed + 1)); done; \
	end=$$(date +%s.%N); printf 'all runs: %.2f s, %d failed\n' $$(echo "$$end - $$start" | bc) $$failed; \
	test $$failed -eq 0

bench-one: $(if $(BENCH_NO_BUILD),,$(BENCH_DIR)/obj/$(BENCH_TOP))
	@$(call bench_run,$(RUN))

$(MODEL_DIR)/obj/tb_model: $(MODEL_SOURCES)
	mkdir -p $(MODEL_DIR)
	TMPDIR=/tmp $(VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module tb_model --Mdir $(MODEL_DIR)/obj -o tb_model \
	    $(MODEL_SOURCES) > $(MODEL_DIR)/build.log 2>&1 \
	    || { grep -E "%Error|error:" $(MODEL_DIR)/build.log | head -n 20; exit 1; }

model-check: $(MODEL_DIR)/obj/tb_model $(MODEL_VECTORS)
	$(MODEL_DIR)/obj/tb_model +vectors=$(MODEL_VECTORS) > $(MODEL_DIR)/check.log 2>&1; status=$$?; \
	grep -v '^- ' $(MODEL_DIR)/check.log | tail -n 4; \
	test $$status -eq 0 && test "$$(grep '^MODEL' $(MODEL_DIR)/check.log | tail -n 1)" = "MODEL PASS"

# Four-state runs of the same testbench: make bench-four-state
POPPY ?= poppy
POPPY_BENCH_FLAGS := --threads $(BENCH_JOBS) --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/poppy/cache
POPPY_OPTIONS_resets := --two-state=random:7 --two-state-module rcal

poppy_run = mkdir -p $(BENCH_DIR)/poppy; start=$$(date +%s.%N); \
    TMPDIR=/tmp $(POPPY) sim --top $(BENCH_TOP) $(POPPY_BENCH_FLAGS) $(POPPY_OPTIONS_$(1)) $(BENCH_SOURCES) \
    +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/$(1).log 2>&1; status=$$?; end=$$(date +%s.%N); \
    verdict=$$(grep '^BENCH' $(BENCH_DIR)/poppy/$(1).log | tail -n 1); \
    printf '%-13s %6.2f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict (exit $$status)}"; \
    test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

bench-four-state:
	@failed=0; for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench-four-state-one RUN=$$run || failed=$$((failed + 1)); done; \
	echo "four-state runs: $$failed failed"; test $$failed -eq 0

bench-four-state-one:
	@$(call poppy_run,$(RUN))
