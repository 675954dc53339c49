# Clock tree, routing, ECO and final views

CTS_DB   := $(BUILD)/cts/jorunna_qps.odb
ROUTE_DB := $(BUILD)/route/jorunna_qps.odb
ECO_DB   := $(BUILD)/eco/jorunna_qps.odb
FINAL_DIR := $(BUILD)/final
FINAL_GDS := $(FINAL_DIR)/jorunna_qps.gds
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Parasitics for the ECO: empty to extract its own, else a SPEF such as sign-off's
ECO_SPEF ?=

.PHONY: cts route eco final

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS)

# Rerun a stage only when its scripts change in content
$(eval $(call content_stamp,cts_scripts,flow/cts.tcl flow/corners.tcl flow/views.tcl))
$(eval $(call content_stamp,route_scripts,flow/route.tcl flow/corners.tcl flow/views.tcl))
$(eval $(call content_stamp,eco_scripts,flow/eco.tcl flow/corners.tcl flow/views.tcl))
$(eval $(call content_stamp,final_scripts,flow/finish.tcl flow/merge_gds.py flow/corners.tcl flow/views.tcl))

# Clock trees, timing repair and legal placement
$(CTS_DB): $(BUILD)/stamps/cts_scripts.sha $(BUILD)/stamps/sdc.sha $(PLACE_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(PLACE_DB) SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/cts.tcl 2>&1 | tee $(@D)/cts.log

# Global and detailed routing with fill
$(ROUTE_DB): $(BUILD)/stamps/route_scripts.sha $(BUILD)/stamps/sdc.sha $(CTS_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(CTS_DB) SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/route.tcl 2>&1 | tee $(@D)/route.log

# Repair of the last violations on the routed design
$(ECO_DB): $(BUILD)/stamps/eco_scripts.sha $(BUILD)/stamps/sdc.sha $(ROUTE_DB) $(ECO_SPEF)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(ROUTE_DB) SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  SPEF=$(ECO_SPEF) $(PNR) -exit flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# Final DEF, netlist and parasitics, then the GDS merged with the kit's cells
$(FINAL_GDS): $(BUILD)/stamps/final_scripts.sha $(BUILD)/stamps/sdc.sha $(ECO_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(ECO_DB) SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/finish.tcl 2>&1 | tee $(@D)/finish.log
	set -o pipefail; $(LAYOUT_ENV) DEF=$(FINAL_DIR)/jorunna_qps.def GDS=$@ \
	  $(PYTHON) flow/merge_gds.py 2>&1 | tee $(@D)/merge_gds.log

# Hand-off views: a timing model for each corner, each in a session of its own, the abstract and the SDC
HANDOFF_DIR := $(FINAL_DIR)/views
HANDOFF_LIBS := $(HANDOFF_DIR)/jorunna_qps_slow.lib $(HANDOFF_DIR)/jorunna_qps_fast.lib

.PHONY: handoff
handoff: $(HANDOFF_LIBS)

$(eval $(call content_stamp,handoff_scripts,flow/handoff.tcl flow/views.tcl))

$(HANDOFF_DIR)/jorunna_qps_%.lib: $(BUILD)/stamps/handoff_scripts.sha $(FINAL_GDS)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) CORNER=$* IN_DB=$(FINAL_DIR)/jorunna_qps.odb \
	  SPEF=$(FINAL_DIR)/jorunna_qps.spef SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/handoff.tcl 2>&1 | tee $(@D)/handoff_$*.log
