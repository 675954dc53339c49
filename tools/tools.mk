# Jorunna-QPS tool commands

# Tools
GATESYN ?= gatesyn
PNR     ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Timer settings of the sessions that write the timing models and check them
PNR_TIMER_SETTINGS ?= tools/timer_settings.tcl

# Wiring check of a metal-only change after its incremental route
PNR_WIRING_CHECK ?= tools/wiring_check.tcl

# Layer band of single nets, for the metal revision field
PNR_NET_LAYERS ?= tools/net_layers.tcl

# Synthesis settings
ASAP7_LIB_DIR    ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
GRANT_FIFO_DEPTH ?= 6
SYN_DIR          ?= $(BUILD)/syn
SYN_SDC          ?= constraints/func.sdc
SYN_NETLIST      := $(SYN_DIR)/jorunna_qps.synth.v

.PHONY: synth equiv

# Synthesize at the slow corner
synth: $(SYN_NETLIST)

$(SYN_NETLIST): $(BUILD)/stamps/rtl.sha $(BUILD)/stamps/sdc.sha tools/synth.tcl
	@mkdir -p $(SYN_DIR)
	@echo "synthesis: GRANT_FIFO_DEPTH=$(GRANT_FIFO_DEPTH), log in $(SYN_DIR)/synth.log"
	SYNTH_TOP=jorunna_qps SYNTH_DIR=$(SYN_DIR) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SYN_SDC) \
	GRANT_FIFO_DEPTH=$(GRANT_FIFO_DEPTH) ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) \
	$(GATESYN) tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYN_DIR)/synth.log

# Prove a netlist equal to the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Scan outputs leave both designs, and scan_en is held at 0.
EQ_NETLIST ?= $(SYN_NETLIST)
EQ_DIR     ?= $(SYN_DIR)/equiv

# Layout buffers and taps may be RVT, which synthesis does not use
EQ_RVT_LIBS = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_*.lib*))

equiv: $(EQ_NETLIST) $(SYN_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.log"
	$(GATESYN) ref --top jorunna_qps $(addprefix --lib ,$(shell cat $(SYN_DIR)/liberty.txt)) \
	  -G GRANT_FIFO_DEPTH=$(GRANT_FIFO_DEPTH) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v scan_out
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/in/stages
	{ cat $(SYN_DIR)/liberty.txt; printf '%s\n' $(EQ_RVT_LIBS); } > $(EQ_DIR)/liberty.txt
	sed "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(EQ_DIR)/liberty.txt | paste -sd, -)|" tools/eqcheck.job.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Simulation checks of a netlist: scan shift, memory BIST, unknown control outputs
# Each prints its progress and a final PASS or FAIL line, and fails when it can't run.
NETLIST     ?= $(BUILD)/final/jorunna_qps.v
SIM_DIR     ?= $(BUILD)/sim
YOSYS       ?= yosys
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
SIM_ARGS    ?=
SIM_CELLS   := $(SIM_DIR)/cells/asap7_cells.v
SIM_LIBS     = $(filter-out %FAKE.lib,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_*.lib*)))
SIM_MODELS  := tb/macros/ICGx1_ASAP7_75t_L.v tb/qps_macro_fault_pkg.sv $(sort $(wildcard tb/macros/fakeram*.v))
# Kit cells that the RTL instantiates, for RTL runs alone: a netlist takes them from SIM_CELLS
SIM_RTL_CELLS := tb/macros/TIEHIx1_ASAP7_75t_L.v tb/macros/TIELOx1_ASAP7_75t_L.v
SIMULATE     = POPPY=$(POPPY) SIM_THREADS=$(SIM_THREADS) SIM_TIMEOUT=$(SIM_TIMEOUT) tools/simulate.sh

.PHONY: scan-sim bist-sim xprop-sim sim-checks

# Write the cell models from the slow-corner Liberty
# The platform's Verilog models cover only the RVT cells, and the netlist has LVT and SLVT cells too.
# The clock gate has no function in the Liberty, so its model is in tb/macros.
$(SIM_CELLS): $(SIM_LIBS)
	@mkdir -p $(@D)
	@test -n "$(SIM_LIBS)" || { echo "cell models: no Liberty in $(ASAP7_LIB_DIR)"; exit 1; }
	@echo "cell models: $(words $(SIM_LIBS)) Liberty files into $@"
	@$(YOSYS) -q -l $(@D)/cells.log -p "$(foreach lib,$(SIM_LIBS),read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	@mv $@.new $@

# Shift a pattern through every scan chain
# Every flop of the netlist must be on a chain, but for the spare flops, which the plan keeps off them.
NETLIST_FLOPS = grep -E '^ *(SDF|DFF|ASYNC_DFF)[A-Za-z0-9]*_ASAP7' $(NETLIST) 2>/dev/null
scan-sim: $(SIM_CELLS)
	@echo "scan: $$($(NETLIST_FLOPS) | grep -c ' spare_') spare flops in $(NETLIST) stay off the chains"
	$(SIMULATE) scan scan_shift_tb $(SIM_DIR) $(SIM_CELLS) $(SIM_MODELS) tb/scan_shift_tb.sv $(NETLIST) \
	  +netlist_flops=$$($(NETLIST_FLOPS) | grep -vc ' spare_') $(SIM_ARGS)

# Run the March on all nine macros through the register block
bist-sim: $(SIM_CELLS)
	$(SIMULATE) bist bist_netlist_tb $(SIM_DIR) $(SIM_CELLS) $(SIM_MODELS) tb/bist_netlist_tb.sv $(NETLIST) \
	  $(SIM_ARGS)

# Check the control outputs for unknowns after reset, in the RTL and in the netlist
xprop-sim: $(SIM_CELLS)
	$(SIMULATE) xprop xprop_tb $(SIM_DIR)/rtl $(SIM_RTL_CELLS) $(SIM_MODELS) tb/xprop_tb.sv $(RTL) $(SIM_ARGS)
	$(SIMULATE) xprop xprop_tb $(SIM_DIR)/netlist $(SIM_CELLS) $(SIM_MODELS) tb/xprop_tb.sv $(NETLIST) $(SIM_ARGS)

sim-checks: scan-sim bist-sim xprop-sim
