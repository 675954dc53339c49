# Runs of the testbench on the RTL and on mutants

BENCH_RUN_DIR     ?= $(SIM_DIR)/bench
BENCH_RUN_RTL_DIR ?= rtl
BENCH_RUN_RTL      = $(patsubst rtl/%,$(BENCH_RUN_RTL_DIR)/%,$(RTL))
# The release's copy of the testbench (see the Makefile)
BENCH_RUN_FILES    = $(BENCH_TB)
BENCH_RUNS        := $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
# The sign-off takes at most 12 runs, so these two run inside completion_tags and bist there
BENCH_RUNS        += stray_completions bist_start_edge

.PHONY: bench-runs-mutants $(addprefix bench-run-,$(BENCH_RUNS))

# Run one test of the testbench on the RTL, for example make bench-run-wait_lists
# BENCH_RUN_RTL_DIR selects another copy of rtl/, such as a mutant.
$(addprefix bench-run-,$(BENCH_RUNS)): bench-run-%: $(BENCH_SRC_DONE)
	$(SIMULATE) bench jorunna_qps_tb $(BENCH_RUN_DIR)/$* $(SIM_RTL_CELLS) $(SIM_MODELS) $(BENCH_RUN_FILES) $(BENCH_RUN_RTL) \
	  +test=$* $(SIM_ARGS)

# Run the wait list and completion tag tests on the mutants that they answer
bench-runs-mutants:
	BUILD=$(BUILD) MAKE="$(MAKE)" bash tests/bench_run_mutants.sh
