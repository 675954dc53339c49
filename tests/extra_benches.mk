# Benches beside the locked testbench

EXTRA_SIM_DIR ?= $(SIM_DIR)/extra
EXTRA_RTL_DIR ?= rtl
EXTRA_RTL      = $(patsubst rtl/%,$(EXTRA_RTL_DIR)/%,$(RTL))
EXTRA_BENCHES  = completion_tags wait_lists

.PHONY: extra-benches extra-bench-mutants $(addprefix extra-bench-,$(EXTRA_BENCHES))

# Run each bench on the RTL, as the sign-off's mutant and coverage checks do
# EXTRA_RTL_DIR selects another copy of rtl/, such as a mutant.
extra-benches: $(addprefix extra-bench-,$(EXTRA_BENCHES))

$(addprefix extra-bench-,$(EXTRA_BENCHES)): extra-bench-%:
	$(SIMULATE) bench $*_tb $(EXTRA_SIM_DIR)/$* $(SIM_MODELS) $(EXTRA_RTL) tests/$*_tb.sv +test=$* $(SIM_ARGS)

# Run the benches on the mutants that they answer
extra-bench-mutants:
	bash tests/extra_bench_mutants.sh
