# Lockstep clock-gate check

GATING_DIR      ?= $(BUILD)/gating
GATING_RTL_DIR  ?= rtl
GATING_RTL       = $(patsubst rtl/%,$(GATING_RTL_DIR)/%,$(RTL))
GATING_RELEASE  ?= 8d0525e
GATING_OLD      ?= $(GATING_DIR)/release-1.2
GATING_CHECKER   = $(GATING_DIR)/checker
GATING_MAP      ?= tests/gating/counterparts.txt
GATING_ENABLES  ?= tests/gating/enables.txt
GATING_TESTS    ?= $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
# The release's copy of the testbench (see the Makefile)
GATING_BENCH     = $(BENCH_TB)
GATING_STOP     ?=

.PHONY: gating-checker gating-test gating-mutants

# Take release 1.2's RTL from its commit
$(GATING_OLD)/design.json:
	rm -rf $(GATING_OLD)
	mkdir -p $(GATING_OLD)
	git archive $(GATING_RELEASE) rtl design.json | tar -x -C $(GATING_OLD)

# Write the checker and the renamed copy of release 1.2
gating-checker: $(GATING_OLD)/design.json
	@rm -rf $(GATING_CHECKER)
	@echo "gating: release 1.2 from $(GATING_RELEASE), RTL under test in $(GATING_RTL_DIR)"
	@python3 tests/gating/make_checker.py --old $(GATING_OLD) --map $(GATING_MAP) --enables $(GATING_ENABLES) \
	  --out $(GATING_CHECKER) $(GATING_RTL)

# Run each test with release 1.2 in lockstep beside the RTL, then add up the gates' counts
# GATING_STOP=1 ends the loop at the first failing test, which is all that a mutant needs.
gating-test: gating-checker $(BENCH_SRC_DONE)
	@passed=(); failed=(); logs=(); \
	for test in $(GATING_TESTS); do \
	  echo "gating: running $$test"; \
	  rm -rf $(GATING_DIR)/$$test; \
	  if $(SIMULATE) gating jorunna_qps_tb $(GATING_DIR)/$$test $(SIM_RTL_CELLS) $(SIM_MODELS) $(GATING_BENCH) \
	      $$(cat $(GATING_CHECKER)/files.txt) $(GATING_RTL) +test=$$test +no_revision $(SIM_ARGS) > $(GATING_DIR)/$$test.out 2>&1; \
	  then passed+=($$test); else failed+=($$test); fi; \
	  logs+=($(GATING_DIR)/$$test/gating.log); \
	  grep -h -e '^MISMATCH' -e '^gating: ' $(GATING_DIR)/$$test.out | grep -v ' log in ' | sed 's/^/  /'; \
	  if [ -n "$(GATING_STOP)" ] && [ $${#failed[@]} -gt 0 ]; then break; fi; \
	done; \
	echo "gating: cycles open and cycles changed of each new gate, cycles in which its reference is 1 and"; \
	echo "gating: cycles in which the enable or the reference is unknown and not compared, over the tests run"; \
	printf '  %-64s %10s %10s %10s %10s\n' gate open changed reference unknown; \
	cat "$${logs[@]}" 2>/dev/null | awk '/^GATE / { \
	    if (!($$2 in open)) order[++count] = $$2; open[$$2] += $$3; changed[$$2] += $$4; \
	    if ($$5 == "-") { reference[$$2] = "-"; unknown[$$2] = "-" } \
	    else { reference[$$2] += $$5; unknown[$$2] += $$6 } } \
	  END { for (k = 1; k <= count; k++) { gate = order[k]; \
	    note = open[gate] == 0 ? "  never open" : (changed[gate] == 0 ? "  never changed" : ""); \
	    printf "  %-64s %10d %10d %10s %10s%s\n", gate, open[gate], changed[gate], reference[gate], unknown[gate], note } }'; \
	echo "gating: $${#passed[@]} passed, $${#failed[@]} failed$$( [ $${#failed[@]} -gt 0 ] && { IFS=,; echo ": $${failed[*]}"; })"; \
	[ $${#failed[@]} -eq 0 ]

# Run the check on mutants of each new gate's enable
gating-mutants: $(GATING_OLD)/design.json
	BUILD=$(BUILD) GATING_DIR=$(GATING_DIR) GATING_OLD=$(GATING_OLD) GATING_RTL_DIR=$(GATING_RTL_DIR) \
	  GATING_MAP=$(GATING_MAP) GATING_ENABLES=$(GATING_ENABLES) bash tests/gating/gating_mutants.sh
