# Figures of the final layout

STA ?= sta
CHECKS_DIR ?= $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/final/jorunna_qps.def
CHECK_NETLIST ?= $(BUILD)/final/jorunna_qps.v
CHECK_SPEF ?= $(BUILD)/final/jorunna_qps.spef
CHECK_POWER ?= $(BUILD)/signoff/jorunna_qps/power/instances.tsv
CHECK_BUMPS ?= flow/bumps.toml

.PHONY: figures ir_report clock_report layout_figures added_cells spare_check

# Judge the layout as it stands
# These targets build nothing, so that a figure is always that of the named files. A missing
# file fails the check.
figures: layout_figures clock_report ir_report added_cells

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
