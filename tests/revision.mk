# REVISION register runs

REVISION_SIM_DIR ?= $(SIM_DIR)/revision
REVISION_RTL_DIR ?= rtl
REVISION_RTL      = $(patsubst rtl/%,$(REVISION_RTL_DIR)/%,$(RTL))
# The release's copy of the testbench, which REVISION_BENCH_SOURCE makes (see the Makefile)
REVISION_BENCH   ?= $(BENCH_TB)
REVISION_BENCH_SOURCE ?= $(BENCH_SRC_DONE)

.PHONY: revision-sim revision-sim-netlist revision-mutants

# Run the revision test of the testbench on the RTL
# REVISION_RTL_DIR selects another copy of rtl/, such as a mutant.
revision-sim: $(REVISION_BENCH_SOURCE)
	$(SIMULATE) bench jorunna_qps_tb $(REVISION_SIM_DIR)/rtl $(SIM_RTL_CELLS) $(SIM_MODELS) $(REVISION_BENCH) \
	  $(REVISION_RTL) +test=revision $(SIM_ARGS)

# Run the revision test on a netlist
# The tie cells come from the cell models, so the RTL's tie models stay out.
revision-sim-netlist: $(SIM_CELLS) $(REVISION_BENCH_SOURCE)
	@test -s $(NETLIST) || { echo "revision: no netlist $(NETLIST)"; echo "revision: FAIL"; exit 1; }
	@cells=$$(grep -cE '^ *TIE(HI|LO)x1_ASAP7_75t_L +\\u_csr\.g_metal\[[0-3]\]\.u_cell\.u_tie_(high|low) ' $(NETLIST)); \
	  echo "revision: $$cells metal revision tie cells in $(NETLIST)"; \
	  test $$cells -eq 8 || { echo "revision: expected 8 tie cells"; echo "revision: FAIL"; exit 1; }
	$(SIMULATE) bench jorunna_qps_tb $(REVISION_SIM_DIR)/netlist $(SIM_CELLS) $(SIM_MODELS) $(REVISION_BENCH) \
	  $(NETLIST) +test=revision $(SIM_ARGS)

# Run the revision test on mutants of the REVISION logic
revision-mutants:
	BUILD=$(BUILD) MAKE="$(MAKE)" bash tests/revision_mutants.sh
