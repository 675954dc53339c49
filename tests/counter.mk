# Counter stop simulation

COUNTER_SIM_DIR ?= $(SIM_DIR)/counter
COUNTER_RTL_DIR ?= rtl
COUNTER_RTL      = $(patsubst rtl/%,$(COUNTER_RTL_DIR)/%,$(RTL))
COUNTER_BENCH    = tb/counter_stop_tb.sv
COUNTER_FLOPS    = $(COUNTER_SIM_DIR)/netlist/counter_flops.svh

.PHONY: counter-sim-rtl counter-sim-netlist counter-mutants

# Run the counter bench on the RTL
# COUNTER_RTL_DIR selects another copy of rtl/, such as a mutant.
counter-sim-rtl:
	$(SIMULATE) counter counter_stop_tb $(COUNTER_SIM_DIR)/rtl $(SIM_RTL_CELLS) $(SIM_MODELS) $(COUNTER_BENCH) $(COUNTER_RTL) \
	  $(SIM_ARGS)

# Run the counter bench on a netlist
# The bench writes each counter bit through the state of its flop, by the names listed here.
counter-sim-netlist: $(SIM_CELLS)
	@test -s $(NETLIST) || { echo "counter: no netlist $(NETLIST)"; echo "counter: FAIL"; exit 1; }
	@mkdir -p $(COUNTER_SIM_DIR)/netlist
	grep -o '\\u_csr\.g_counter\[[0-6]\]\.value\[[0-9]*\]\$$_DFF_P_' $(NETLIST) | sort -u \
	  | sed -E 's/^\\u_csr\.g_counter\[([0-6])\]\.value\[([0-9]+)\].*/if (index == \1) begin dut.& .IQN = ~value[\2]; dut.& ._00_ = ~value[\2]; flops++; end/' \
	  > $(COUNTER_FLOPS)
	@flops=$$(wc -l < $(COUNTER_FLOPS)); echo "counter: $$flops counter flops in $(NETLIST)"; \
	  test $$flops -eq 224 || { echo "counter: expected 224 counter flops"; echo "counter: FAIL"; exit 1; }
	$(SIMULATE) counter counter_stop_tb $(COUNTER_SIM_DIR)/netlist $(SIM_CELLS) $(SIM_MODELS) $(COUNTER_BENCH) \
	  $(NETLIST) +define+NETLIST +incdir+$(COUNTER_SIM_DIR)/netlist $(SIM_ARGS)

# Run the counter bench on mutants of the counters' stop rule
counter-mutants:
	bash tests/counter_mutants.sh
