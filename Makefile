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

# Copy tb/ into a folder of the build and patch the copy there
# $(1) names the content stamp, $(2) the folder, $(3) the patches and $(4) the label of its progress.
BENCH_SRC_TB := $(sort $(wildcard tb/*.sv tb/*.sh tb/macros/*.v tb/pending))
define bench_copy
$$(eval $$(call content_stamp,$(1),$(3) $$(BENCH_SRC_TB)))
$(2)/patched: $$(BUILD)/stamps/$(1).sha
	@echo "$(4): copying tb to $(2)"
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r tb $(2)/
	@for patch in $(3); do \
	  echo "$(4): applying $$$$patch"; \
	  patch -d $(2) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	@touch $$@
endef

# The release's copy of the testbench, with the base field that this release's REVISION reads
# tb/ expects base 1, as it stood in release 1.5, and this release reads base 3.
# The copy is tb/ with EXPECTED_BASE_REVISION at 3 from a one-line patch without context lines, as
# the trial metal revision's testbench is made, and nothing else changed. design.json names the
# copy's files by their path under build/, as eco/design.json does, so that the sign-off runs the
# copy; its runs therefore need BUILD=build. Every target here that runs jorunna_qps_tb.sv takes it
# from the copy, with the copy as a prerequisite.
BENCH_SRC         := $(BUILD)/bench_src
BENCH_SRC_PATCHES := tests/base_revision_tb.patch
BENCH_SRC_DONE    := $(BENCH_SRC)/patched
BENCH_TB          := $(BENCH_SRC)/tb/qps_ref_model.sv $(BENCH_SRC)/tb/jorunna_qps_tb.sv
$(eval $(call bench_copy,bench_source,$(BENCH_SRC),$(BENCH_SRC_PATCHES),bench source))

.PHONY: bench-source
bench-source: $(BENCH_SRC_DONE)

include tools/tools.mk
include flow/flow.mk
include flow/back.mk
include checks/checks.mk
include tests/counter.mk
include tests/gating/gating.mk
include tests/equiv/equiv.mk
include tests/bench_runs.mk
include tests/completion_unit.mk
include tests/revision.mk
include eco/eco.mk

# Run the bench, the design rules, mutants and coverage, which need only the sources and the
# release's copy of the testbench
bench: $(BENCH_SRC_DONE)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# Hold the placed design's constraints and taps to the limits in every mode
early: $(PLACE_DB)
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/jorunna_qps.def --out $(BUILD)/signoff/early

# Run what continuous integration runs: the sources' checks beside the flow to placement,
# equivalence of the placed netlist, the early sign-off and the floorplan check
# The lockstep gating test is left out from release 1.7 on. It holds every gated bank and output
# to release 1.2's RTL, whose completion unit holds a free tag for a completion that carries it and
# has no counterpart of the done stage's done_allocated register, so it fails on the head by
# design (make gating-test).
# Every step runs even after another fails, and the summary names what ran and passed.
# The release's copy of the testbench is made first, since the background bench runs it.
ci: $(BENCH_SRC_DONE)
	@mkdir -p $(BUILD)
	@echo "ci: bench, design rules, mutants and coverage in the background, log in $(BUILD)/ci_bench.log"
	@$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench \
	  > $(BUILD)/ci_bench.log 2>&1 & echo $$! > $(BUILD)/ci_bench.pid
	@passed=(); failed=(); \
	step() { local name="$$1"; shift; echo "ci: $$name"; \
	  if "$$@"; then passed+=("$$name"); else failed+=("$$name"); echo "ci: $$name failed"; fi; }; \
	step "flow through placement" $(MAKE) THREADS=4 place; \
	step "floorplan and scan check" $(MAKE) fpcheck; \
	step "floorplan check on spoiled metal revision cells" $(MAKE) fpcheck-metal-cases; \
	step "pin order comparison on spoiled pins" $(MAKE) pin_order_compare_cases; \
	step "equivalence of the placed netlist" $(MAKE) equiv EQ_NETLIST=$(BUILD)/place/jorunna_qps.v EQ_DIR=$(BUILD)/place/equiv; \
	step "early sign-off on the placed design" $(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/jorunna_qps.def --out $(BUILD)/signoff/ci_early; \
	step "counter bench on the RTL" $(MAKE) counter-sim-rtl; \
	step "completion unit testbench on the RTL" $(MAKE) completion-unit; \
	step "wait list and completion tag runs on their mutants" $(MAKE) bench-runs-mutants; \
	step "REVISION runs on their mutants" $(MAKE) revision-mutants; \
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

# Rebuild a release from its commit in a folder of its own
# The commit's own make runs there with its own build folder and at the thread count that built
# the release, so that it gives the released layout byte for byte, whatever this make was given.
# Release 1.2 is release 1.1 changed by a metal-only ECO, so its make builds both.
define release_rule
RELEASE_$(1)_DIR := $$(BUILD)/release-$(2)
RELEASE_$(1)_DEF := $$(RELEASE_$(1)_DIR)/build/$(5)/jorunna_qps.def
.PHONY: release-$(2)
release-$(2): $$(RELEASE_$(1)_DEF)
$$(RELEASE_$(1)_DEF):
	rm -rf $$(RELEASE_$(1)_DIR)
	mkdir -p $$(RELEASE_$(1)_DIR)
	git archive $(3) | tar -x -C $$(RELEASE_$(1)_DIR)
	@echo "release $(2): building commit $(3) in $$(RELEASE_$(1)_DIR), log in $$(RELEASE_$(1)_DIR)/make.log"
	cd $$(RELEASE_$(1)_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $$(MAKE) BUILD=build THREADS=8 $(4) \
	  > make.log 2>&1 || { tail -20 make.log; exit 1; }
endef
$(eval $(call release_rule,1_0,1.0,2422842,final,final))
$(eval $(call release_rule,1_1,1.1,90f7393,final,final))
$(eval $(call release_rule,1_2,1.2,8e29998,eco-views,eco1/final))
$(eval $(call release_rule,1_3_1,1.3.1,3e72bb2,final,final))
$(eval $(call release_rule,1_4,1.4,72dbdb0,final,final))
$(eval $(call release_rule,1_4_1,1.4.1,2623ee1,final,final))
$(eval $(call release_rule,1_5,1.5,2749c39,final,final))
$(eval $(call release_rule,1_6,1.6,5c716ca,final,final))

# Run release 1.2's power check in its own folder, for the breakdown and power map of release 1.3
# The check needs release 1.2's patched copy of the RTL and testbench, which its make writes.
RELEASE_1_2_SIGNOFF := $(RELEASE_1_2_DIR)/build/signoff/power
.PHONY: release-1.2-power
release-1.2-power: $(RELEASE_1_2_SIGNOFF)/power/instances.tsv
$(RELEASE_1_2_SIGNOFF)/power/instances.tsv: $(RELEASE_1_2_DEF)
	@echo "release 1.2: power check in $(RELEASE_1_2_DIR), log in $(RELEASE_1_2_DIR)/power.log"
	cd $(RELEASE_1_2_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) BUILD=build eco-source > power.log 2>&1 \
	  && $(SIGNOFF) run signoff/jorunna_qps_eco1.toml -D build=build --only power --out build/signoff/power \
	  >> power.log 2>&1 || { tail -20 power.log; exit 1; }

# Rebuild every result from the sources to GDS and the hand-off views of the head, with
# release 1.6 beside it for the frozen check and the base revision check, the release's copy of the
# testbench, and the trial metal revision with its patched RTL.
# Then run the whole sign-off and the project's own checks on the head's final netlist and layout,
# and after them the trial's sign-off and checks. Every step runs even after another fails.
# Both design files name patched sources under build/, so the sign-off needs BUILD=build.
signoff: views $(RELEASE_1_6_DEF) $(BENCH_SRC_DONE) eco-metal-final eco-metal-synth
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/jorunna_qps || status=1; \
	$(MAKE) sim-checks || status=1; \
	$(MAKE) counter-sim-rtl || status=1; \
	$(MAKE) counter-sim-netlist || status=1; \
	$(MAKE) figures || status=1; \
	$(MAKE) fpcheck || status=1; \
	$(MAKE) spare_check || status=1; \
	$(MAKE) floorplan_compare || status=1; \
	$(MAKE) pin_order_compare || status=1; \
	$(MAKE) liberty_check || status=1; \
	$(MAKE) revision-sim-netlist || status=1; \
	$(MAKE) base_revision_check || status=1; \
	$(SIGNOFF) run $(ECO_METAL_CONFIG) -D build=$(BUILD) --out $(ECO_METAL_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-metal-checks || status=1; \
	exit $$status

# Hand-off views in build/final/views: GDS, netlist, SPEF, LEF, Liberty of every mode at SS and FF,
# the SDC of every mode, the pin order and the spare map
views: handoff

clean:
	rm -rf $(BUILD)/*
