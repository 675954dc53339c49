# Figures of the final layout

STA ?= sta
CHECKS_DIR ?= $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/final/jorunna_qps.def
CHECK_NETLIST ?= $(BUILD)/final/jorunna_qps.v
CHECK_SPEF ?= $(BUILD)/final/jorunna_qps.spef
CHECK_POWER ?= $(BUILD)/signoff/jorunna_qps/power/instances.tsv
CHECK_BUMPS ?= flow/bumps.toml

.PHONY: figures ir_report clock_report layout_figures added_cells hold_cells spare_check

# Judge the layout as it stands
# These targets build nothing, so that a figure is always that of the named files. A missing
# file fails the check.
figures: layout_figures clock_report ir_report added_cells hold_cells

# Static IR drop by rail at 1.25 times the workload's power
ir_report:
	@mkdir -p $(CHECKS_DIR)/ir
	set -o pipefail; $(LAYOUT_ENV) DEF=$(CHECK_DEF) POWER=$(CHECK_POWER) BUMPS=$(CHECK_BUMPS) \
	  OUT_DIR=$(CHECKS_DIR)/ir $(OPENROAD) -no_init -exit checks/ir_report.tcl 2>&1 \
	  | grep --line-buffered -v -e '^\[INFO ODB' -e 'STA-1212' | tee $(CHECKS_DIR)/ir_report.log
	$(PYTHON) checks/ir_map.py $(CHECKS_DIR)/ir/VDD.voltage.csv $(CHECKS_DIR)/ir/VSS.voltage.csv 0.63 $(CHECKS_DIR)/ir/ir_drop.png

# Skew and insertion delay of both clocks at each corner
clock_report:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(LAYOUT_ENV) NETLIST=$(CHECK_NETLIST) SPEF=$(CHECK_SPEF) \
	  $(STA) -no_init -exit checks/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log

# Utilization, threshold mix and instance count
layout_figures:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(LAYOUT_ENV) DEF=$(CHECK_DEF) \
	  $(OPENROAD) -no_init -exit checks/layout_figures.tcl 2>&1 | grep --line-buffered -v '^\[INFO ODB' \
	  | tee $(CHECKS_DIR)/layout_figures.log

# Cells added after placement, by class
CHECK_PLACED_DEF ?= $(BUILD)/place/jorunna_qps.def
added_cells:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) checks/added_cells.py $(CHECK_PLACED_DEF) $(CHECK_DEF) 2>&1 | tee $(CHECKS_DIR)/added_cells.log

# Spare cells against the plan: count by cell, place, tied inputs and open outputs
spare_check:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) checks/spare_check.py flow/spare_plan.tcl $(CHECK_DEF) $(PLATFORM_DIR)/lef $(SPARE_CHECK_ARGS) 2>&1 \
	  | tee $(CHECKS_DIR)/spare_check.log

# Floorplan against a reference: outline, rows, macro places and power grid
# Release 1.6 draws a new floorplan, so the final layout is held to the one that the power grid
# stage of its own build wrote. FLOORPLAN_REFERENCE can name a release's DEF instead.
FLOORPLAN_REFERENCE ?= $(BUILD)/pdn/jorunna_qps.def
.PHONY: floorplan_compare
floorplan_compare:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) checks/floorplan_compare.py $(FLOORPLAN_REFERENCE) $(CHECK_DEF) 2>&1 \
	  | tee $(CHECKS_DIR)/floorplan_compare.log

# Ports, sides and order along each side of the L against the release before
# The sign-off's own pin order names a pin's side by the nearest side of the bounding box, which
# moves the notch's pins to other sides on the L, so this check stands beside it.
PIN_ORDER_REFERENCE ?= $(RELEASE_1_6_DEF)
.PHONY: pin_order_compare pin_order_compare_cases
pin_order_compare:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) checks/pin_order_compare.py $(PIN_ORDER_REFERENCE) $(CHECK_DEF) 2>&1 \
	  | tee $(CHECKS_DIR)/pin_order_compare.log

# Run the comparison on spoiled copies of a layout's pins, each of which must fail
pin_order_compare_cases:
	BUILD=$(BUILD) PYTHON=$(PYTHON) LAYOUT_DEF=$(PIN_ORDER_CASES_DEF) bash tests/pin_order_compare_cases.sh

PIN_ORDER_CASES_DEF ?= $(BUILD)/place/jorunna_qps.def

# Congestion map of the global route on the clock tree stage's database
# The routing stage's first global route starts from the same database with the same layers.
CONGESTION_DB ?= $(CTS_DB)
CONGESTION_MAP ?= $(CHECKS_DIR)/congestion/congestion.png
.PHONY: congestion_map
congestion_map:
	@mkdir -p $(dir $(CONGESTION_MAP))
	set -o pipefail; $(LAYOUT_ENV) FLOW_DIR=flow IN_DB=$(CONGESTION_DB) GUIDE=$(dir $(CONGESTION_MAP))route.guide \
	  $(PNR) -exit checks/congestion_guides.tcl 2>&1 | grep -E 'congestion guides|GRT-9011|GRT-0018|^Total|^M[2-7] ' \
	  | tee $(dir $(CONGESTION_MAP))guides.log
	set -o pipefail; $(PYTHON) checks/congestion_map.py $(dir $(CONGESTION_MAP))route.guide $(CHECK_DEF) \
	  $(PLATFORM_DIR)/lef $(CONGESTION_MAP) 2>&1 | tee $(dir $(CONGESTION_MAP))congestion_map.log

# Logic power by unit and class, clock-gating coverage and the ungated register banks
# The inputs are a sign-off run's power table, activity and report, and the netlist it judged.
CHECK_ACTIVITY ?= $(BUILD)/signoff/jorunna_qps/activity/activity.tcl
CHECK_REPORT ?= $(BUILD)/signoff/jorunna_qps/report.json
.PHONY: power_breakdown power_breakdown_cases
power_breakdown:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 checks/power_breakdown.py --table $(CHECK_POWER) --activity $(CHECK_ACTIVITY) \
	  --netlist $(CHECK_NETLIST) --report $(CHECK_REPORT) --lef-dir $(PLATFORM_DIR)/lef \
	  --liberty-dir $(ASAP7_LIB_DIR) --out $(CHECKS_DIR)/power 2>&1 | tee $(CHECKS_DIR)/power_breakdown.log

# Run the breakdown on spoiled inputs, each of which must fail
power_breakdown_cases:
	BUILD=$(BUILD) NETLIST=$(CHECK_NETLIST) POWER_TABLE=$(CHECK_POWER) ACTIVITY=$(CHECK_ACTIVITY) \
	  REPORT=$(CHECK_REPORT) bash tests/power_breakdown_cases.sh

# Map of the logic power over the floorplan, before and after, for the run record
# It builds nothing. The release before is given as LABEL DEF TABLE INSTANCES_CSV, the last two
# from its own sign-off run and breakdown.
POWER_BEFORE ?=
POWER_LABEL ?= 1.3
.PHONY: power_map
power_map:
	$(PYTHON) checks/power_picture.py doc/power_map.png --lef-dir $(PLATFORM_DIR)/lef \
	  $(if $(POWER_BEFORE),--release $(POWER_BEFORE)) \
	  --release "$(POWER_LABEL)" $(CHECK_DEF) $(CHECK_POWER) $(CHECKS_DIR)/power/instances.csv

# Hold cells by what their chain ends on: scan inputs, macro inputs, registers that take a port
hold_cells:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 checks/hold_cells.py $(CHECK_NETLIST) --csv $(CHECKS_DIR)/hold_cells.csv 2>&1 \
	  | tee $(CHECKS_DIR)/hold_cells.log

# Driver, routed wire and load of every output port, with any other load on its net
# The load is the SPEF's wire capacitance and the pins' at the slow corner.
OUTPUT_PORTS_DB ?= $(BUILD)/final/jorunna_qps.odb
OUTPUT_PORTS_SPEF ?= $(CHECK_SPEF)
.PHONY: output_ports
output_ports:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(OUTPUT_PORTS_DB) SPEF=$(OUTPUT_PORTS_SPEF) \
	  OUT=$(CHECKS_DIR)/output_ports.csv $(PNR) -exit checks/output_ports.tcl 2>&1 \
	  | grep --line-buffered -v '^\[INFO ODB' | tee $(CHECKS_DIR)/output_ports.log

# Liberty models against the block's own port timing in each mode and corner
# Each session times the final database and SPEF in one mode at one corner, and the comparison
# reads every setup, hold and delay arc of the model at zero slew and the given output load. A
# model may be optimistic by no more than its rounding and its load tables between 5.76 and
# 11.52 fF give (0.7 ps on release 1.3). It may be pessimistic by more, because the model writer
# reads the setup at the clock-gate enables of the valid inputs, and in shift at the grant counters,
# up to 5.1 ps above the timer's own path at SS.
# The clock pins' minimum period, pulse widths and clock tree paths are the timer's own figures,
# taken as the model writer takes them, so they may differ by no more than the model's rounding
# to 0.01 ps, either way. A clock-pin figure missing from the model or the timing fails.
LIBERTY_CHECK_DB ?= $(BUILD)/final/jorunna_qps.odb
LIBERTY_CHECK_SPEF ?= $(CHECK_SPEF)
LIBERTY_CHECK_VIEWS ?= $(BUILD)/final/views
LIBERTY_CHECK_LOAD ?= 10
LIBERTY_CHECK_OPTIMISTIC ?= 1
LIBERTY_CHECK_PESSIMISTIC ?= 6
LIBERTY_CHECK_CLOCK ?= 0.01
LIBERTY_CHECK_DIR := $(CHECKS_DIR)/liberty
LIBERTY_CHECK_MODELS := func_slow func_fast shift_slow shift_fast mbist_slow mbist_fast
.PHONY: liberty_check liberty_check_mutant

liberty_check:
	@mkdir -p $(LIBERTY_CHECK_DIR)
	@status=0; for model in $(LIBERTY_CHECK_MODELS); do \
	  rm -f $(LIBERTY_CHECK_DIR)/$$model.tsv; \
	  echo "liberty_check: mode $${model%_*} at the $${model#*_} corner, log in $(LIBERTY_CHECK_DIR)/$$model.log"; \
	  $(LAYOUT_ENV) THREADS=$(THREADS) IN_DB=$(LIBERTY_CHECK_DB) SPEF=$(LIBERTY_CHECK_SPEF) \
	    MODE=$${model%_*} CORNER=$${model#*_} LOAD=$(LIBERTY_CHECK_LOAD) WORK_DIR=$(LIBERTY_CHECK_DIR) \
	    TIMER_SETTINGS=$(PNR_TIMER_SETTINGS) \
	    OUT=$(LIBERTY_CHECK_DIR)/$$model.tsv $(PNR) -exit checks/liberty_mode_check.tcl \
	    > $(LIBERTY_CHECK_DIR)/$$model.log 2>&1 || status=1; \
	  grep '^liberty_mode_check: ' $(LIBERTY_CHECK_DIR)/$$model.log; \
	  $(PYTHON) checks/liberty_mode_check.py $(LIBERTY_CHECK_VIEWS)/jorunna_qps_$$model.lib \
	    $(LIBERTY_CHECK_DIR)/$$model.tsv --label $$model --load $(LIBERTY_CHECK_LOAD) \
	    --optimistic $(LIBERTY_CHECK_OPTIMISTIC) --pessimistic $(LIBERTY_CHECK_PESSIMISTIC) \
	    --clock-bound $(LIBERTY_CHECK_CLOCK) --csv $(LIBERTY_CHECK_DIR)/$$model.csv || status=1; \
	done; \
	echo "liberty_check: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# Run the comparison on spoiled copies of one model, each of which must fail
liberty_check_mutant:
	LIBERTY_CHECK_DIR=$(LIBERTY_CHECK_DIR) MODEL=$(LIBERTY_CHECK_VIEWS)/jorunna_qps_func_slow.lib \
	  TIMING=$(LIBERTY_CHECK_DIR)/func_slow.tsv LOAD=$(LIBERTY_CHECK_LOAD) \
	  OPTIMISTIC=$(LIBERTY_CHECK_OPTIMISTIC) PESSIMISTIC=$(LIBERTY_CHECK_PESSIMISTIC) CLOCK=$(LIBERTY_CHECK_CLOCK) \
	  PYTHON=$(PYTHON) bash checks/liberty_check_mutants.sh

# Final GDS against another build of the same layout, record by record, when GDS_REFERENCE
# names it. GDS_DATES=1 sets aside the dates in the library and structure headers, which the GDS
# of release 1.3 and earlier carries.
# Without GDS_REFERENCE, the trial metal revision's GDS against the head's, layer by layer. It
# lists the layers that differ and fails unless all of them are among GDS_LAYERS_ALLOWED, which
# are the masks that a change of the metal revision field may touch, so a base layer or a metal
# above M3 that differs fails it.
GDS_REFERENCE ?=
GDS_BUILT ?= $(FINAL_GDS)
GDS_LAYERS_OLD ?= $(FINAL_GDS)
GDS_LAYERS_NEW ?= $(ECO_METAL_FINAL_GDS)
GDS_LAYERS_DIR ?= $(ECO_METAL_DIR)/checks
GDS_LAYERS_ALLOWED ?= M1 M2 M3 V1 V2
.PHONY: gds_compare
gds_compare:
ifneq ($(GDS_REFERENCE),)
	$(PYTHON) checks/gds_compare.py $(if $(GDS_DATES),--ignore-dates) $(GDS_REFERENCE) $(GDS_BUILT)
else
	@mkdir -p $(GDS_LAYERS_DIR)
	set -o pipefail; $(LAYOUT_ENV) $(PYTHON) checks/gds_layers.py --metal-only $(GDS_LAYERS_OLD) $(GDS_LAYERS_NEW) \
	  $(if $(GDS_LAYERS_ALLOWED),--allowed $(GDS_LAYERS_ALLOWED)) \
	  --csv $(GDS_LAYERS_DIR)/gds_layers.csv 2>&1 | tee $(GDS_LAYERS_DIR)/gds_layers.log
endif

# Setup endpoints by class at the slow corner, on the routed layout and on the placement
# TIMING_MAP_BUILD names the build folder whose layout is timed with the constraints of the head,
# and TIMING_MAP_SLACK the slack in ps below which an endpoint is counted.
TIMING_MAP_BUILD ?= $(BUILD)
TIMING_MAP_DIR ?= $(CHECKS_DIR)/timing_map
TIMING_MAP_SLACK ?= 0
.PHONY: timing_map
timing_map:
	@mkdir -p $(TIMING_MAP_DIR)
	@status=0; \
	echo "timing_map: routed layout of $(TIMING_MAP_BUILD), log in $(TIMING_MAP_DIR)/routed.log"; \
	$(LAYOUT_ENV) MODE=func SLACK_MAX=$(TIMING_MAP_SLACK) NETLIST=$(TIMING_MAP_BUILD)/final/jorunna_qps.v SPEF=$(TIMING_MAP_BUILD)/final/jorunna_qps.spef \
	  OUT=$(TIMING_MAP_DIR)/routed.tsv $(PNR) -exit checks/timing_map.tcl > $(TIMING_MAP_DIR)/routed.log 2>&1 || status=1; \
	grep '^timing_map: ' $(TIMING_MAP_DIR)/routed.log; \
	echo "timing_map: placement of $(TIMING_MAP_BUILD), log in $(TIMING_MAP_DIR)/placed.log"; \
	$(LAYOUT_ENV) MODE=func SLACK_MAX=$(TIMING_MAP_SLACK) DB=$(TIMING_MAP_BUILD)/place/jorunna_qps.odb \
	  OUT=$(TIMING_MAP_DIR)/placed.tsv $(PNR) -exit checks/timing_map.tcl > $(TIMING_MAP_DIR)/placed.log 2>&1 || status=1; \
	grep '^timing_map: ' $(TIMING_MAP_DIR)/placed.log; \
	exit $$status

# REVISION base field against the base layers of the release before (review rows RV-6, R6-6)
# Where any base layer of the final GDS differs from the rebuilt GDS of the release before, the
# base field must be above that release's and the metal field 0. gds_layers.py compares the
# layers with its base layers, every layer below M1 of the kit's layer map, V0 included, which a
# metal-only change cannot touch. Each side's fields are read from its final netlist by the
# testbench's revision test, run with a copy of the testbench that expects base 0 and metal 0, so
# that each REVISION read prints the base field it found and any metal field other than 0.
# It builds nothing of either layout, and a missing file or a value it cannot read fails it.
BASE_REVISION_OLD_LABEL ?= release 1.6
BASE_REVISION_OLD_FINAL ?= $(RELEASE_1_6_DIR)/build/final
BASE_REVISION_NEW_LABEL ?= the head
BASE_REVISION_NEW_FINAL ?= $(FINAL_DIR)
BASE_REVISION_DIR       ?= $(CHECKS_DIR)/base_revision
BASE_REVISION_READ_SRC  := $(BUILD)/base_revision_read
$(eval $(call bench_copy,base_revision_read,$(BASE_REVISION_READ_SRC),checks/base_revision_read_tb.patch,base revision check))

.PHONY: base_revision_check base_revision_check_mutant base_revision_check_metal_case
base_revision_check: $(SIM_CELLS) $(BASE_REVISION_READ_SRC)/patched
	@mkdir -p $(BASE_REVISION_DIR)
	set -o pipefail; $(LAYOUT_ENV) $(PYTHON) checks/base_revision_check.py \
	  --old-label "$(BASE_REVISION_OLD_LABEL)" --old-gds $(BASE_REVISION_OLD_FINAL)/jorunna_qps.gds \
	  --old-netlist $(BASE_REVISION_OLD_FINAL)/jorunna_qps.v \
	  --new-label "$(BASE_REVISION_NEW_LABEL)" --new-gds $(BASE_REVISION_NEW_FINAL)/jorunna_qps.gds \
	  --new-netlist $(BASE_REVISION_NEW_FINAL)/jorunna_qps.v \
	  --bench $(BASE_REVISION_READ_SRC)/tb/qps_ref_model.sv $(BASE_REVISION_READ_SRC)/tb/jorunna_qps_tb.sv \
	  --bench-source $(BASE_REVISION_READ_SRC)/patched --out $(BASE_REVISION_DIR) --make "$(MAKE)" \
	  --python $(PYTHON) 2>&1 | tee $(BASE_REVISION_DIR)/base_revision_check.log

# Run the check on the trial metal revision as if it were a release laid out again, which must fail
# it, because its metal field is not 0
base_revision_check_metal_case: $(ECO_METAL_FINAL_GDS)
	status=0; $(MAKE) --no-print-directory base_revision_check BASE_REVISION_NEW_FINAL=$(ECO_METAL_FINAL_DIR) \
	  BASE_REVISION_NEW_LABEL="the trial metal revision" BASE_REVISION_DIR=$(ECO_METAL_DIR)/base_revision_check \
	  || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^base_revision_check: FAIL base layers differ and the metal field' \
	    $(ECO_METAL_DIR)/base_revision_check/base_revision_check.log; then \
	  echo "base revision metal case: PASS the check fails on a metal field that is not 0"; \
	else \
	  echo "base revision metal case: FAIL the check did not fail on the metal field"; \
	  exit 1; \
	fi

# Run the check on the head laid out with its base field left at the release before's, which must fail it
# The head's RTL is copied and patched with tests/base_revision_unchanged_rtl.patch, and its own make lays the
# copy out through the final GDS in a build folder of its own. The check must fail on the base field,
# and a check that cannot run does not count.
BASE_REVISION_MUTANT_DIR := $(BUILD)/base_revision_unchanged
BASE_REVISION_MUTANT_SRC := $(BASE_REVISION_MUTANT_DIR)/src
BASE_REVISION_MUTANT_RTL := $(addprefix $(BASE_REVISION_MUTANT_SRC)/,$(RTL))
$(eval $(call content_stamp,base_revision_unchanged_source,tests/base_revision_unchanged_rtl.patch $(RTL)))

$(BASE_REVISION_MUTANT_SRC)/patched: $(BUILD)/stamps/base_revision_unchanged_source.sha
	@echo "base revision unchanged: copying rtl to $(BASE_REVISION_MUTANT_SRC)"
	@rm -rf $(BASE_REVISION_MUTANT_SRC)
	@mkdir -p $(BASE_REVISION_MUTANT_SRC)
	@cp -r rtl $(BASE_REVISION_MUTANT_SRC)/
	@echo "base revision unchanged: applying tests/base_revision_unchanged_rtl.patch"
	@patch -d $(BASE_REVISION_MUTANT_SRC) -p1 --no-backup-if-mismatch < tests/base_revision_unchanged_rtl.patch
	@touch $@

base_revision_check_mutant: $(BASE_REVISION_MUTANT_SRC)/patched
	@echo "base revision unchanged: laying out $(BASE_REVISION_MUTANT_SRC) in $(BASE_REVISION_MUTANT_DIR), log in $(BASE_REVISION_MUTANT_DIR)/make.log"
	@env -u MAKEFLAGS $(MAKE) --no-print-directory BUILD=$(BASE_REVISION_MUTANT_DIR) \
	  RTL="$(BASE_REVISION_MUTANT_RTL)" THREADS=$(THREADS) final > $(BASE_REVISION_MUTANT_DIR)/make.log 2>&1 \
	  || { tail -20 $(BASE_REVISION_MUTANT_DIR)/make.log; echo "base revision unchanged: FAIL the layout did not build"; exit 1; }
	@status=0; $(MAKE) --no-print-directory base_revision_check BASE_REVISION_NEW_LABEL="the head with base 2" \
	  BASE_REVISION_NEW_FINAL=$(BASE_REVISION_MUTANT_DIR)/final BASE_REVISION_DIR=$(BASE_REVISION_MUTANT_DIR)/check \
	  || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^base_revision_check: FAIL base layers differ and the base field' \
	    $(BASE_REVISION_MUTANT_DIR)/check/base_revision_check.log; then \
	  echo "base revision unchanged: PASS the check fails on the head with base 2"; \
	else \
	  echo "base revision unchanged: FAIL the check $$([ $$status -eq 0 ] && echo passed || echo 'could not judge') on the head with base 2"; \
	  exit 1; \
	fi
