# Trial metal revision of the release that the head lays out

ECO_METAL_DIR         := $(BUILD)/eco_metal
ECO_METAL_SRC         := $(ECO_METAL_DIR)/src
ECO_METAL_PATCHES     := $(BENCH_SRC_PATCHES) eco/metal_revision_rtl.patch eco/metal_revision_tb.patch
ECO_METAL_RTL         := $(addprefix $(ECO_METAL_SRC)/,$(RTL))
ECO_METAL_ROUTE_DB    := $(ECO_METAL_DIR)/route/jorunna_qps.odb
ECO_METAL_FINAL_DIR   := $(ECO_METAL_DIR)/final
ECO_METAL_FINAL_GDS   := $(ECO_METAL_FINAL_DIR)/jorunna_qps.gds
ECO_METAL_CONFIG      := signoff/jorunna_qps_eco_metal.toml
ECO_METAL_SIGNOFF_DIR := $(BUILD)/signoff/eco_metal
ECO_METAL_TB_SOURCES  := $(sort $(wildcard tb/*.sv tb/*.sh tb/macros/*.v))

.PHONY: eco-metal-source eco-metal-synth eco-metal-route eco-metal-final eco-metal-equiv eco-metal-sim \
  eco-metal-checks

eco-metal-source: $(ECO_METAL_SRC)/patched
eco-metal-synth: $(ECO_METAL_DIR)/syn/jorunna_qps.synth.v
eco-metal-route: $(ECO_METAL_ROUTE_DB)
eco-metal-final: $(ECO_METAL_FINAL_GDS)

$(eval $(call content_stamp,eco_metal_source,$(ECO_METAL_PATCHES) $(RTL) $(ECO_METAL_TB_SOURCES)))
$(eval $(call content_stamp,eco_metal_scripts,eco/metal_revision.tcl flow/views.tcl $(PNR_WIRING_CHECK) $(PNR_NET_LAYERS)))

# Copy the RTL and the testbench, and patch the copy
# The copy is the reference of the change: it is simulated and synthesized, never laid out. The
# testbench takes the release's base patch first, as the release's own copy does (see the Makefile),
# then the metal patches. The testbench patches carry no context lines, so each finds its expected
# field wherever the testbench holds it.
$(ECO_METAL_SRC)/patched: $(BUILD)/stamps/eco_metal_source.sha
	rm -rf $(ECO_METAL_SRC)
	mkdir -p $(ECO_METAL_SRC)
	cp -r rtl tb $(ECO_METAL_SRC)/
	for patch in $(ECO_METAL_PATCHES); do \
	  echo "eco metal: applying $$patch"; \
	  patch -d $(ECO_METAL_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL as the reference for equivalence, in a build folder of its own
$(ECO_METAL_DIR)/syn/jorunna_qps.synth.v: $(ECO_METAL_SRC)/patched
	env -u MAKEFLAGS $(MAKE) --no-print-directory BUILD=$(ECO_METAL_DIR) RTL="$(ECO_METAL_RTL)" synth

# Move the metal field's nets to the tie-high cells in the head's routed layout, and route them
$(ECO_METAL_ROUTE_DB): $(BUILD)/stamps/eco_metal_scripts.sha $(FINAL_GDS)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) FLOW_DIR=flow THREADS=$(THREADS) IN_DB=$(FINAL_DIR)/jorunna_qps.odb \
	  WIRING_CHECK=$(PNR_WIRING_CHECK) OUT_DIR=$(@D) $(PNR) -exit eco/metal_revision.tcl 2>&1 \
	  | tee $(@D)/metal_revision.log

# Final DEF, netlist and parasitics of the trial, then its GDS
$(ECO_METAL_FINAL_GDS): $(BUILD)/stamps/final_scripts.sha $(BUILD)/stamps/sdc.sha $(ECO_METAL_ROUTE_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(ECO_METAL_ROUTE_DB) SDC_DIR=$(LAYOUT_SDC_DIR) \
	  OUT_DIR=$(@D) $(PNR) -exit flow/finish.tcl 2>&1 | tee $(@D)/finish.log
	set -o pipefail; $(LAYOUT_ENV) DEF=$(ECO_METAL_FINAL_DIR)/jorunna_qps.def GDS=$@ \
	  $(PYTHON) flow/merge_gds.py 2>&1 | tee $(@D)/merge_gds.log

# Prove the trial's final netlist equal to the patched RTL
eco-metal-equiv: $(ECO_METAL_FINAL_GDS) $(ECO_METAL_DIR)/syn/jorunna_qps.synth.v
	env -u MAKEFLAGS $(MAKE) --no-print-directory BUILD=$(ECO_METAL_DIR) RTL="$(ECO_METAL_RTL)" equiv \
	  EQ_NETLIST=$(ECO_METAL_FINAL_DIR)/jorunna_qps.v EQ_DIR=$(ECO_METAL_DIR)/final_equiv

# Run the testbench's revision test on the trial's final netlist
# The patched testbench expects the base field at 3 and the metal field at 0xF, so REVISION must read
# 0x0000030F.
ECO_METAL_SIM_NETLIST ?= $(ECO_METAL_FINAL_DIR)/jorunna_qps.v
eco-metal-sim: $(ECO_METAL_FINAL_GDS) $(ECO_METAL_SRC)/patched
	$(MAKE) --no-print-directory revision-sim-netlist NETLIST=$(ECO_METAL_SIM_NETLIST) \
	  REVISION_SIM_DIR=$(ECO_METAL_DIR)/sim/revision \
	  REVISION_BENCH="$(ECO_METAL_SRC)/tb/qps_ref_model.sv $(ECO_METAL_SRC)/tb/jorunna_qps_tb.sv" \
	  REVISION_BENCH_SOURCE=$(ECO_METAL_SRC)/patched

# Project's own checks of the trial
# Every check runs even after another fails, and the summary names each that failed.
eco-metal-checks: $(ECO_METAL_FINAL_GDS)
	@failed=(); \
	step() { local name="$$1"; shift; echo "eco metal checks: $$name"; "$$@" || { failed+=("$$name"); echo "eco metal checks: $$name failed"; }; }; \
	step "GDS layers against the head, M1 to M3 and V1 to V2 only" $(MAKE) --no-print-directory gds_compare GDS_REFERENCE=; \
	step "equivalence of the final netlist with the patched RTL" $(MAKE) --no-print-directory eco-metal-equiv; \
	step "REVISION read from the final netlist" $(MAKE) --no-print-directory eco-metal-sim; \
	echo "eco metal checks: $${#failed[@]} failed$$( [ $${#failed[@]} -gt 0 ] && { IFS=,; echo ": $${failed[*]}"; })"; \
	[ $${#failed[@]} -eq 0 ]
