# Jorunna-QPS build
BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/jorunna_qps.toml
SHELL   := /bin/bash

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: all ci bench early model formal signoff views clean FORCE
all: place

# Rewrite a content stamp only when the hash of its inputs changes, so that a stage reruns
# when its inputs change in content and not when they are only touched
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,rtl,$(RTL)))
$(eval $(call content_stamp,sdc,$(SDC)))

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include checks/checks.mk
include eco/eco.mk
include eco/counter_sim.mk

# Run the bench, the design rules, mutants and coverage, which need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# Hold the placed design's constraints and taps to the limits in every mode
early: $(PLACE_DB)
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/jorunna_qps.def --out $(BUILD)/signoff/early

# Run what continuous integration runs: the sources' checks beside the flow to placement,
# equivalence of the placed netlist, the early sign-off and the floorplan check
# Every step runs even after another fails, and the summary names what ran and passed.
ci:
	@mkdir -p $(BUILD)
	@echo "ci: bench, design rules, mutants and coverage in the background, log in $(BUILD)/ci_bench.log"
	@$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench \
	  > $(BUILD)/ci_bench.log 2>&1 & echo $$! > $(BUILD)/ci_bench.pid
	@passed=(); failed=(); \
	step() { local name="$$1"; shift; echo "ci: $$name"; \
	  if "$$@"; then passed+=("$$name"); else failed+=("$$name"); echo "ci: $$name failed"; fi; }; \
	step "flow through placement" $(MAKE) THREADS=4 place; \
	step "floorplan and scan check" $(MAKE) fpcheck; \
	step "equivalence of the placed netlist" $(MAKE) equiv EQ_NETLIST=$(BUILD)/place/jorunna_qps.v EQ_DIR=$(BUILD)/place/equiv; \
	step "early sign-off on the placed design" $(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/jorunna_qps.def --out $(BUILD)/signoff/ci_early; \
	step "release 1.2: counter bench on the patched RTL" $(MAKE) counter-sim-rtl; \
	step "release 1.2: design rules and bench on the patched RTL" \
	  $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_eco_bench; \
	echo "ci: waiting for the bench"; \
	while kill -0 $$(cat $(BUILD)/ci_bench.pid) 2>/dev/null; do sleep 10; done; \
	cat $(BUILD)/ci_bench.log; \
	step "bench, design rules, mutants and coverage" grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' <(tail -1 $(BUILD)/ci_bench.log); \
	echo "ci: $${#passed[@]} passed: $$(IFS=,; echo "$${passed[*]}")"; \
	echo "ci: $${#failed[@]} failed$$( [ $${#failed[@]} -gt 0 ] && { IFS=,; echo ": $${failed[*]}"; })"; \
	[ $${#failed[@]} -eq 0 ]

# Run the protocol models (outside CI)
model:
	$(MAKE) -C model

# Prove that the intake never moves a pair (outside CI)
# The properties are included at the end of a copy of the intake, so the RTL stays as it is.
FORMAL_DIR := $(BUILD)/formal/intake
formal:
	@mkdir -p $(FORMAL_DIR)
	sed 's/^endmodule/`include "intake_properties.vh"\nendmodule/' rtl/qps_intake.v > $(FORMAL_DIR)/qps_intake.v
	cp tests/formal/intake.sby tests/formal/intake_harness.sv tests/formal/intake_stubs.v \
	  tests/formal/intake_properties.vh $(FORMAL_DIR)/
	cd $(FORMAL_DIR) && sby -f intake.sby | tail -3 && grep -q PASS intake/status

# Rebuild release 1.0 from its commit in a folder of its own
# Its final layout is the start of the sign-off's frozen check. The commit's own make runs there
# with its own build folder and at the thread count that built the release, so that it gives
# the released layout exactly, whatever this make was given.
RELEASE_1_0_COMMIT := 2422842
RELEASE_1_0_DIR := $(BUILD)/release-1.0
RELEASE_1_0_DEF := $(RELEASE_1_0_DIR)/build/final/jorunna_qps.def
.PHONY: release-1.0
release-1.0: $(RELEASE_1_0_DEF)
$(RELEASE_1_0_DEF):
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_DIR)
	@echo "release 1.0: building commit $(RELEASE_1_0_COMMIT) in $(RELEASE_1_0_DIR), log in $(RELEASE_1_0_DIR)/make.log"
	cd $(RELEASE_1_0_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) BUILD=build THREADS=8 final \
	  > make.log 2>&1 || { tail -20 make.log; exit 1; }

# Rebuild every result from the sources to GDS and the hand-off views of releases 1.1 and 1.2,
# with release 1.0 beside them for the frozen check of release 1.1, and the patched RTL and its
# synthesis for release 1.2's function and equivalence checks. Then run the whole sign-off
# and the project's own checks, first on release 1.1's final netlist and layout, then on those of
# release 1.2, whose frozen check starts from release 1.1.
signoff: views eco-views eco-synth $(RELEASE_1_0_DEF)
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/jorunna_qps || status=1; \
	$(MAKE) sim-checks || status=1; \
	$(MAKE) figures || status=1; \
	$(MAKE) fpcheck || status=1; \
	$(MAKE) spare_check || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(BUILD) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Hand-off views in build/final/views: GDS, netlist, SPEF, LEF, Liberty at SS and FF, the SDC of
# every mode, the pin order and the spare map
# Those of release 1.2 are made by eco-views, in build/eco1/final/views.
views: handoff

clean:
	rm -rf $(BUILD)/*
