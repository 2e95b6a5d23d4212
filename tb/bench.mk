# Top-level testbench and reference model
#
# make bench        builds the testbench and runs every run, each with its own log
# make bench-one RUN=resets
# make bench-four-state  the same runs in the four-state simulator
# make model-check  compares the reference model with its Python twin and the hand-worked cases

BENCH_DIR := $(BUILD)/tb
BENCH_TOP := tb_rcal
BENCH_PERIOD_NS := 1.25
BENCH_SOURCES := model/rcal_model_pkg.sv tb/rcal_tb_pkg.sv tb/models/fakeram_256x128.sv \
                 tb/models/ICGx1_ASAP7_75t_R.sv $(CLOCK_MUX_MODELS) $(RTL_FILES) tb/tb_rcal.sv
BENCH_RUNS := workload r1 arithmetic edges sequencing backpressure collisions registers resets

# The resets run starts from a random state, as its entry in design.json
# asks; the simulator's plusargs for it come from the tools' include as
# BENCH_RANDOM_START.
BENCH_PLUSARGS_resets = $(BENCH_RANDOM_START)

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := model/rcal_model_pkg.sv tb/rcal_tb_pkg.sv tb/tb_model.sv
MODEL_VECTORS := $(MODEL_DIR)/vectors.txt
MODEL_VECTOR_COUNT := 400

.PHONY: bench bench-one bench-four-state bench-four-state-one model-check

$(MODEL_VECTORS): model/rcal_model.py
	mkdir -p $(MODEL_DIR)
	$(PYTHON) model/rcal_model.py --vectors $@ --count $(MODEL_VECTOR_COUNT)

-include tools/bench_tools.mk
