# Completion unit testbench

COMPLETION_UNIT_DIR   ?= $(SIM_DIR)/completion
COMPLETION_UNIT_RTL   ?= rtl/qps_completion.v
COMPLETION_UNIT_TESTS ?= duplicate_after_free stray_storm random
COMPLETION_UNIT_SEEDS ?= 2 5 6
COMPLETION_UNIT_FILES  = $(SIM_MODELS) rtl/qps_clock_gate.v rtl/qps_sram_128x64.v rtl/qps_sram_256x64.v \
                         tb/qps_completion_tb.sv $(COMPLETION_UNIT_RTL)

.PHONY: completion-unit

# Run each test of the unit's testbench, and the random test once for each seed
# COMPLETION_UNIT_RTL selects another copy of the unit. Release 1.6's unit has other ports, so its
# runs also need SIM_ARGS=+define+RELEASE_1_6_PORTS.
completion-unit:
	@passed=(); failed=(); \
	for test in $(COMPLETION_UNIT_TESTS); do \
	  runs=$$test; \
	  [ $$test = random ] && runs="$(addprefix random_,$(COMPLETION_UNIT_SEEDS))"; \
	  for run in $$runs; do \
	    echo "completion unit: running $$run on $(COMPLETION_UNIT_RTL)"; \
	    seed=""; \
	    [ $$test = random ] && seed=+seed=$${run#random_}; \
	    if $(SIMULATE) completion qps_completion_tb $(COMPLETION_UNIT_DIR)/$$run $(COMPLETION_UNIT_FILES) \
	        +test=$$test $$seed $(SIM_ARGS); \
	    then passed+=($$run); else failed+=($$run); fi; \
	  done; \
	done; \
	echo "completion unit: $${#passed[@]} passed: $${passed[*]}"; \
	echo "completion unit: $${#failed[@]} failed: $${failed[*]}"; \
	[ $${#failed[@]} -eq 0 ]
