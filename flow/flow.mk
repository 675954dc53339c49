# Layout flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_NETLIST ?= $(SYN_NETLIST)
LAYOUT_SDC_DIR ?= constraints
OPENROAD ?= openroad
# The stages that time the layout time each input of a gate alone, as the sign-off does
LAYOUT_TIMER_SETTINGS ?= $(PNR_TIMER_SETTINGS)
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) TIMER_SETTINGS=$(LAYOUT_TIMER_SETTINGS) NET_LAYERS=$(PNR_NET_LAYERS)

FLOORPLAN_DB := $(BUILD)/floorplan/jorunna_qps.odb
SCAN_DB := $(BUILD)/scan/jorunna_qps.odb
PDN_DB := $(BUILD)/pdn/jorunna_qps.odb
STITCH_DB := $(BUILD)/stitch/jorunna_qps.odb
PLACE_DB := $(BUILD)/place/jorunna_qps.odb

.PHONY: floorplan scan pdn stitch place fpcheck fpcheck-metal-cases bumps

# Rerun a stage only when its scripts change in content
$(eval $(call content_stamp,floorplan_scripts,flow/floorplan.tcl flow/views.tcl))
$(eval $(call content_stamp,scan_scripts,flow/scan.tcl))
$(eval $(call content_stamp,pdn_scripts,flow/pdn.tcl flow/views.tcl))
$(eval $(call content_stamp,stitch_scripts,flow/stitch.tcl))
$(eval $(call content_stamp,place_scripts,flow/place.tcl flow/views.tcl $(LAYOUT_TIMER_SETTINGS)))

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
stitch: $(STITCH_DB)
place: $(PLACE_DB)

# Floorplan: outline, macros, rows, taps, pins
$(FLOORPLAN_DB): $(BUILD)/stamps/floorplan_scripts.sha $(LAYOUT_NETLIST)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) NETLIST=$(LAYOUT_NETLIST) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# Scan flops in place of plain flops
$(SCAN_DB): $(BUILD)/stamps/scan_scripts.sha $(FLOORPLAN_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) IN_DB=$(FLOORPLAN_DB) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/scan.tcl 2>&1 | tee $(@D)/scan.log

# Power grid
$(PDN_DB): $(BUILD)/stamps/pdn_scripts.sha $(SCAN_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) IN_DB=$(SCAN_DB) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# First placement and scan chains
$(STITCH_DB): $(BUILD)/stamps/stitch_scripts.sha $(PDN_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) IN_DB=$(PDN_DB) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/stitch.tcl 2>&1 | tee $(@D)/stitch.log

# Timed placement
$(PLACE_DB): $(BUILD)/stamps/place_scripts.sha $(BUILD)/stamps/sdc.sha $(STITCH_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) IN_DB=$(STITCH_DB) SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/place.tcl 2>&1 | tee $(@D)/place.log

# Bump feed points for the sign-off configuration
bumps: $(PDN_DB)
	set -o pipefail; $(LAYOUT_ENV) DEF=$(BUILD)/pdn/jorunna_qps.def OUTPUT=flow/bumps.toml \
	  $(OPENROAD) -no_init -exit flow/bumps.tcl 2>&1 | grep '^bumps:'

# Floorplan and scan check on the placed design
fpcheck: $(PLACE_DB)
	set -o pipefail; $(LAYOUT_ENV) FLOORPLAN_DEF=$(BUILD)/floorplan/jorunna_qps.def \
	  PLACED_DEF=$(BUILD)/place/jorunna_qps.def FLOW_DIR=flow CSR_RTL=rtl/qps_csr.v \
	  $(OPENROAD) -no_init -exit checks/floorplan_check.tcl 2>&1 | grep -v '^\[INFO ODB'

# Run the floorplan check on spoiled copies of the metal revision cells, each of which must fail
FPCHECK_CASES_DEF ?= $(BUILD)/place/jorunna_qps.def
FPCHECK_CASES_FLOORPLAN ?= $(BUILD)/floorplan/jorunna_qps.def
fpcheck-metal-cases:
	$(LAYOUT_ENV) BUILD=$(BUILD) OPENROAD=$(OPENROAD) PLACED_DEF=$(FPCHECK_CASES_DEF) \
	  FLOORPLAN_DEF=$(FPCHECK_CASES_FLOORPLAN) CSR_RTL=rtl/qps_csr.v bash tests/fpcheck_metal_cases.sh
