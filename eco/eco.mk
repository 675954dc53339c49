# Release 1.2: error counters that stop, made from the spares of release 1.1

ECO_DIR       := $(BUILD)/eco1
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/counter_stop_rtl.patch eco/counter_stop_tb.patch
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_ROUTE_DB  := $(ECO_DIR)/route/jorunna_qps.odb
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/jorunna_qps.gds
ECO_CONFIG    := signoff/jorunna_qps_eco1.toml
ECO_SPARE_MAP := doc/spare_map.csv
TB_SOURCES    := $(sort $(wildcard tb/*.sv tb/*.sh tb/macros/*.v))

.PHONY: eco-source eco-synth eco-route eco-final eco-views eco-equiv eco-layers eco-endpoints eco-liberty eco-checks

eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/syn/jorunna_qps.synth.v
eco-route: $(ECO_ROUTE_DB)
eco-final: $(ECO_FINAL_GDS)

$(eval $(call content_stamp,eco1_source,$(ECO_PATCHES) $(RTL) $(TB_SOURCES)))
$(eval $(call content_stamp,eco1_scripts,eco/counter_stop.tcl $(ECO_SPARE_MAP) flow/views.tcl))

# Copy the RTL and the testbench, and patch the copy
# The copy is the reference of the change: it is simulated and synthesized, never laid out.
$(ECO_SRC)/patched: $(BUILD)/stamps/eco1_source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL as the reference for equivalence, in a build folder of its own
$(ECO_DIR)/syn/jorunna_qps.synth.v: $(ECO_SRC)/patched
	env -u MAKEFLAGS $(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL="$(ECO_RTL)" synth

# Wire the spares into the routed release 1.1 and route the changed nets
$(ECO_ROUTE_DB): $(BUILD)/stamps/eco1_scripts.sha $(FINAL_GDS)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) FLOW_DIR=flow THREADS=$(THREADS) IN_DB=$(FINAL_DIR)/jorunna_qps.odb \
	  SPARE_MAP=$(ECO_SPARE_MAP) OUT_DIR=$(@D) $(PNR) -exit eco/counter_stop.tcl 2>&1 | tee $(@D)/counter_stop.log

# Final DEF, netlist and parasitics of release 1.2, then its GDS
$(ECO_FINAL_GDS): $(BUILD)/stamps/final_scripts.sha $(BUILD)/stamps/sdc.sha $(ECO_ROUTE_DB)
	@mkdir -p $(@D)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(ECO_ROUTE_DB) SDC_DIR=$(LAYOUT_SDC_DIR) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/finish.tcl 2>&1 | tee $(@D)/finish.log
	set -o pipefail; $(LAYOUT_ENV) DEF=$(ECO_FINAL_DIR)/jorunna_qps.def GDS=$@ \
	  $(PYTHON) flow/merge_gds.py 2>&1 | tee $(@D)/merge_gds.log

# Hand-off views of release 1.2, written by the same rules as those of release 1.1
# The final GDS is taken as it stands, so that the views' make never reaches the stages before it.
eco-views: $(ECO_FINAL_GDS)
	env -u MAKEFLAGS $(MAKE) --no-print-directory BUILD=$(ECO_DIR) -o $(ECO_FINAL_GDS) SPARE_MAP_ARGS=--used handoff

# Prove the final netlist of release 1.2 equal to the patched RTL
eco-equiv: $(ECO_FINAL_GDS) $(ECO_DIR)/syn/jorunna_qps.synth.v
	env -u MAKEFLAGS $(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL="$(ECO_RTL)" equiv \
	  EQ_NETLIST=$(ECO_FINAL_DIR)/jorunna_qps.v EQ_DIR=$(ECO_DIR)/final_equiv

# Project's own checks of release 1.2
# Every check runs even after another fails, and the summary names each that failed. The power of
# the IR report is the release 1.2 sign-off's, so its run must come first.
ECO_SIGNOFF_DIR := $(BUILD)/signoff/jorunna_qps_eco1
ECO_USED_SPARES := 4
ECO_CHECK_VARS = CHECK_DEF=$(ECO_FINAL_DIR)/jorunna_qps.def CHECK_NETLIST=$(ECO_FINAL_DIR)/jorunna_qps.v \
  CHECK_SPEF=$(ECO_FINAL_DIR)/jorunna_qps.spef CHECK_POWER=$(ECO_SIGNOFF_DIR)/power/instances.tsv \
  CHECKS_DIR=$(ECO_DIR)/checks

# Compare the GDS of release 1.2 with that of release 1.1, layer by layer
eco-layers: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_DIR)/checks
	set -o pipefail; $(PYTHON) checks/gds_layers.py $(FINAL_GDS) $(ECO_FINAL_GDS) --csv $(ECO_DIR)/checks/layers.csv 2>&1 \
	  | tee $(ECO_DIR)/checks/gds_layers.log

# Slack of every endpoint of both releases in the functional mode, and the endpoints that moved
# The four timing sessions run side by side, each with one corner's views alone.
ECO_SLACK_DIR := $(ECO_DIR)/checks/slack
eco-endpoints: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_SLACK_DIR)
	@pids=(); for corner in slow fast; do for release in 1.1 1.2; do \
	  if [ $$release = 1.1 ]; then dir=$(FINAL_DIR); else dir=$(ECO_FINAL_DIR); fi; \
	  echo "eco endpoints: release $$release at the $$corner corner"; \
	  $(LAYOUT_ENV) NETLIST=$$dir/jorunna_qps.v SPEF=$$dir/jorunna_qps.spef CORNER=$$corner MODE=func \
	    OUT=$(ECO_SLACK_DIR)/$${release}_$$corner.tsv $(STA) -no_init -exit checks/endpoint_slack.tcl \
	    > $(ECO_SLACK_DIR)/$${release}_$$corner.log 2>&1 & pids+=($$!); \
	done; done; \
	status=0; for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	grep -h "endpoint_slack:" $(ECO_SLACK_DIR)/*.log; [ $$status -eq 0 ]
	set -o pipefail; for corner in slow fast; do \
	  $(PYTHON) checks/slack_compare.py $$corner $(ECO_SLACK_DIR)/1.1_$$corner.tsv $(ECO_SLACK_DIR)/1.2_$$corner.tsv || exit 1; \
	done 2>&1 | tee $(ECO_SLACK_DIR)/compare.log

# Compare the Liberty models of both releases, figure by figure
eco-liberty: eco-views
	set -o pipefail; for corner in slow fast; do \
	  $(PYTHON) checks/liberty_compare.py $(FINAL_DIR)/views/jorunna_qps_$$corner.lib \
	    $(ECO_FINAL_DIR)/views/jorunna_qps_$$corner.lib --csv $(ECO_DIR)/checks/liberty_$$corner.csv || exit 1; \
	done 2>&1 | tee $(ECO_DIR)/checks/liberty_compare.log

eco-checks: $(ECO_FINAL_GDS) $(ECO_SRC)/patched
	@failed=(); \
	step() { local name="$$1"; shift; echo "eco checks: $$name"; "$$@" || { failed+=("$$name"); echo "eco checks: $$name failed"; }; }; \
	step "counter bench on the patched RTL" $(MAKE) --no-print-directory counter-sim-rtl; \
	step "counter bench on the final netlist" $(MAKE) --no-print-directory counter-sim-netlist \
	  NETLIST=$(ECO_FINAL_DIR)/jorunna_qps.v COUNTER_SIM_DIR=$(ECO_DIR)/sim/counter; \
	step "mutants of the changed lines" $(MAKE) --no-print-directory counter-mutants; \
	step "scan, BIST and four-state simulation" $(MAKE) --no-print-directory sim-checks \
	  NETLIST=$(ECO_FINAL_DIR)/jorunna_qps.v RTL="$(ECO_RTL)" SIM_DIR=$(ECO_DIR)/sim SIM_CELLS=$(SIM_CELLS); \
	step "layout figures, clocks, IR and added cells" $(MAKE) --no-print-directory figures $(ECO_CHECK_VARS); \
	step "spare check" $(MAKE) --no-print-directory spare_check $(ECO_CHECK_VARS) \
	  SPARE_CHECK_ARGS="--used doc/spare_map_1.2.csv $(ECO_USED_SPARES)"; \
	step "GDS layers against release 1.1" $(MAKE) --no-print-directory eco-layers; \
	step "equivalence of the final netlist with the patched RTL" $(MAKE) --no-print-directory eco-equiv; \
	step "endpoint slack against release 1.1" $(MAKE) --no-print-directory eco-endpoints; \
	step "Liberty models against release 1.1" $(MAKE) --no-print-directory eco-liberty; \
	echo "eco checks: $${#failed[@]} failed$$( [ $${#failed[@]} -gt 0 ] && { IFS=,; echo ": $${failed[*]}"; })"; \
	[ $${#failed[@]} -eq 0 ]

# Picture of the used spares and their new routes for the run record
.PHONY: eco-picture
eco-picture: doc/counter_stop_spares.png
doc/counter_stop_spares.png: flow/eco_picture.py $(ECO_FINAL_GDS)
	$(PYTHON) flow/eco_picture.py $(ECO_FINAL_DIR)/jorunna_qps.def $(PLATFORM_DIR)/lef \
	  $(ECO_DIR)/route/used_spares.csv $(ECO_DIR)/route/routed_nets.txt $@
