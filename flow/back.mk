# Clock tree, routing, ECO and final views

CTS_DB   := $(BUILD)/cts/jorunna_qps.odb
ROUTE_DB := $(BUILD)/route/jorunna_qps.odb
ECO_DB   := $(BUILD)/eco/jorunna_qps.odb
SPARES_DB := $(BUILD)/spares/jorunna_qps.odb
FINAL_DIR := $(BUILD)/final
FINAL_GDS := $(FINAL_DIR)/jorunna_qps.gds
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Parasitics for the ECO: empty to extract its own, else a SPEF such as sign-off's
ECO_SPEF ?=

.PHONY: cts route eco spares final

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
spares: $(SPARES_DB)
final: $(FINAL_GDS)

# Rerun a stage only when its scripts change in content
$(eval $(call content_stamp,cts_scripts,flow/cts.tcl flow/corners.tcl flow/views.tcl $(LAYOUT_TIMER_SETTINGS)))
$(eval $(call content_stamp,route_scripts,flow/route.tcl flow/metal_field.tcl flow/corners.tcl flow/views.tcl $(LAYOUT_TIMER_SETTINGS) $(PNR_NET_LAYERS)))
$(eval $(call content_stamp,eco_scripts,flow/eco.tcl flow/corners.tcl flow/views.tcl $(LAYOUT_TIMER_SETTINGS)))
$(eval $(call content_stamp,spares_scripts,flow/spares.tcl flow/spare_plan.tcl flow/views.tcl))
$(eval $(call content_stamp,final_scripts,flow/finish.tcl flow/merge_gds.py flow/corners.tcl flow/views.tcl $(LAYOUT_TIMER_SETTINGS)))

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

# Spare cells in free sites of the routed design, with every other cell where it was
$(SPARES_DB): $(BUILD)/stamps/spares_scripts.sha $(ECO_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(ECO_DB) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/spares.tcl 2>&1 | tee $(@D)/spares.log

# Final DEF, netlist and parasitics, then the GDS merged with the kit's cells
$(FINAL_GDS): $(BUILD)/stamps/final_scripts.sha $(BUILD)/stamps/sdc.sha $(SPARES_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(SPARES_DB) SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/finish.tcl 2>&1 | tee $(@D)/finish.log
	set -o pipefail; $(LAYOUT_ENV) DEF=$(FINAL_DIR)/jorunna_qps.def GDS=$@ \
	  $(PYTHON) flow/merge_gds.py 2>&1 | tee $(@D)/merge_gds.log

# Hand-off views: every file that chip integration takes, in one folder
# Each timing model and each mode's constraints come from a session of their own. Logs and the
# constraint copies without driving cells stay in the work folder beside it.
HANDOFF_DIR := $(FINAL_DIR)/views
HANDOFF_WORK := $(FINAL_DIR)/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow fast
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/jorunna_qps_$(mode)_%.lib))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/jorunna_qps,.gds .v .spef .lef $(HANDOFF_MODES:%=_%.sdc)) \
  $(HANDOFF_LIBS) $(HANDOFF_DIR)/pin_order.rst $(HANDOFF_DIR)/spare_map.csv
HANDOFF_ENV = $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(FINAL_DIR)/jorunna_qps.odb SPEF=$(FINAL_DIR)/jorunna_qps.spef \
  SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) TIMER_SETTINGS=$(PNR_TIMER_SETTINGS)

.PHONY: handoff pin_order spare_map
handoff: $(HANDOFF_VIEWS)

$(eval $(call content_stamp,handoff_scripts,flow/handoff.tcl flow/views.tcl $(PNR_TIMER_SETTINGS)))

# Copy the layout and the parasitics of the final stage
$(HANDOFF_DIR)/jorunna_qps.gds $(HANDOFF_DIR)/jorunna_qps.spef: $(HANDOFF_DIR)/%: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

# Copy the netlist, refusing fill, decap and tap cells
$(HANDOFF_DIR)/jorunna_qps.v: $(FINAL_GDS)
	@mkdir -p $(@D)
	@if grep -qE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]*_ASAP7' $(FINAL_DIR)/jorunna_qps.v; then \
	  echo "views: $(FINAL_DIR)/jorunna_qps.v holds fill, decap or tap cells"; exit 1; fi
	cp $(FINAL_DIR)/jorunna_qps.v $@

# Write the timing model of one mode at one corner, named jorunna_qps_MODE_CORNER.lib
$(HANDOFF_DIR)/jorunna_qps_%.lib: $(BUILD)/stamps/handoff_scripts.sha $(BUILD)/stamps/sdc.sha $(FINAL_GDS)
	@mkdir -p $(HANDOFF_WORK)
	set -o pipefail; $(HANDOFF_ENV) VIEW=liberty MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/liberty_$*.log

# Write one mode's constraints with every value resolved
$(HANDOFF_DIR)/jorunna_qps_%.sdc: $(BUILD)/stamps/handoff_scripts.sha $(BUILD)/stamps/sdc.sha $(FINAL_GDS)
	@mkdir -p $(HANDOFF_WORK)
	set -o pipefail; $(HANDOFF_ENV) VIEW=sdc MODE=$* \
	  $(PNR) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log

# Write the abstract and hold its pins and obstructions to the final layout
$(HANDOFF_DIR)/jorunna_qps.lef: $(BUILD)/stamps/handoff_scripts.sha $(FINAL_GDS) checks/lef_abstract.py
	@mkdir -p $(HANDOFF_WORK)
	set -o pipefail; $(HANDOFF_ENV) VIEW=abstract \
	  $(PNR) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log
	set -o pipefail; $(PYTHON) checks/lef_abstract.py $(FINAL_DIR)/jorunna_qps.def $@ | tee -a $(HANDOFF_WORK)/abstract.log

# List the pins of the final layout, failing unless the south edge is in engine order
$(HANDOFF_DIR)/pin_order.rst: flow/pin_order.py $(FINAL_GDS)
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py $(FINAL_DIR)/jorunna_qps.def $@

# List every spare cell with its place, for the next metal-only change
$(HANDOFF_DIR)/spare_map.csv: flow/spare_map.py $(FINAL_GDS)
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_map.py $(SPARE_MAP_ARGS) $(FINAL_DIR)/jorunna_qps.def $@

# Refresh the committed spare map from a layout as it stands
# Like the pin order, it builds nothing.
SPARE_MAP_DEF ?= $(FINAL_DIR)/jorunna_qps.def
spare_map:
	$(PYTHON) flow/spare_map.py $(SPARE_MAP_DEF) doc/spare_map.csv

# Refresh the committed pin order from a layout as it stands
# It builds nothing, so that the document is always that of the named layout.
PIN_ORDER_DEF ?= $(FINAL_DIR)/jorunna_qps.def
pin_order:
	$(PYTHON) flow/pin_order.py $(PIN_ORDER_DEF) doc/pin_order.rst

# Picture of the spare clusters for the specification
.PHONY: spare_picture
spare_picture: doc/spare_clusters.png
doc/spare_clusters.png: flow/spare_picture.py $(FINAL_GDS)
	$(PYTHON) flow/spare_picture.py $(FINAL_DIR)/jorunna_qps.def $(PLATFORM_DIR)/lef $@

# Picture of the routed layout for the README
.PHONY: picture
picture: doc/layout.png
doc/layout.png: flow/picture.tcl $(FINAL_GDS)
	set -o pipefail; $(LAYOUT_ENV) DEF=$(FINAL_DIR)/jorunna_qps.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl 2>&1 | tail -3
