# Jorunna-QPS tool commands

# Tools
GATESYN ?= gatesyn
PNR     ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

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
