# Unit equivalence with an earlier release

# The reference is release 1.5's RTL. Release 1.6 changes the base field of the REVISION word of the
# register block, so that unit's proof leaves reads of the word out (tests/equiv/units.txt).
EQUIV_DIR      ?= $(BUILD)/unit_equiv
EQUIV_RELEASE  ?= 2749c39
EQUIV_NAME     ?= 1.5
EQUIV_OLD       = $(EQUIV_DIR)/release-$(EQUIV_NAME)
EQUIV_RTL     ?= rtl
EQUIV_UNITS   := $(shell awk '!/^#/ && NF { print $$1 }' tests/equiv/units.txt)
EQUIV_JOBS    ?= 4

.PHONY: unit-equiv unit-equiv-mutant $(addprefix unit-equiv-,$(EQUIV_UNITS))

# Take the reference release's RTL from its commit
$(EQUIV_OLD)/rtl/jorunna_qps.v:
	rm -rf $(EQUIV_OLD)
	mkdir -p $(EQUIV_OLD)
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $(EQUIV_OLD)

# Prove one unit
$(addprefix unit-equiv-,$(EQUIV_UNITS)): unit-equiv-%: $(EQUIV_OLD)/rtl/jorunna_qps.v
	@echo "unit-equiv $*: differs from release $(EQUIV_NAME) in $$(cmp -s $(EQUIV_OLD)/rtl/$*.v $(EQUIV_RTL)/$*.v \
	  && echo 'nothing, the file is the same' || echo "$$(diff $(EQUIV_OLD)/rtl/$*.v $(EQUIV_RTL)/$*.v | grep -c '^[<>]') lines")"
	@tests/equiv/run_unit.sh $* $(EQUIV_OLD)/rtl $(EQUIV_RTL) $(EQUIV_DIR)/$*

# Prove every unit, four at a time, and then print the table
unit-equiv: $(EQUIV_OLD)/rtl/jorunna_qps.v
	@$(MAKE) -k -j$(EQUIV_JOBS) --no-print-directory $(addprefix unit-equiv-,$(EQUIV_UNITS)); \
	echo "unit-equiv: unit, method, result, step, bounded check, time, registers matched/unmatched under test/unmatched in release $(EQUIV_NAME), words left out"; \
	failed=0; \
	for unit in $(EQUIV_UNITS); do \
	  if [ -s $(EQUIV_DIR)/$$unit/result.txt ]; then \
	    awk -F'\t' '{ printf "  %-15s %-24s %-10s %-34s %-28s %7s %-10s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' $(EQUIV_DIR)/$$unit/result.txt; \
	    grep -q "	PROVED	" $(EQUIV_DIR)/$$unit/result.txt || failed=$$((failed + 1)); \
	  else \
	    printf "  %-15s %-24s %-10s\n" $$unit - "FAILED, no result"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit-equiv: $$failed of $(words $(EQUIV_UNITS)) units not proved"; \
	[ $$failed -eq 0 ]

# Tie one grant FIFO entry's gate open in a copy of the RTL, which the flow must find different
EQUIV_MUTANT = $(EQUIV_DIR)/mutant
unit-equiv-mutant: $(EQUIV_OLD)/rtl/jorunna_qps.v
	rm -rf $(EQUIV_MUTANT)
	mkdir -p $(EQUIV_MUTANT)
	cp -r $(EQUIV_RTL) $(EQUIV_MUTANT)/rtl
	sed -i 's/\.en      (fifo_push & (tail == i)),/.en      ((i == 0) | (fifo_push \& (tail == i))),/' $(EQUIV_MUTANT)/rtl/qps_grant_port.v
	@if cmp -s $(EQUIV_RTL)/qps_grant_port.v $(EQUIV_MUTANT)/rtl/qps_grant_port.v; then \
	  echo "unit-equiv mutant: the copy is not changed"; exit 1; fi
	@diff $(EQUIV_RTL)/qps_grant_port.v $(EQUIV_MUTANT)/rtl/qps_grant_port.v | sed 's/^/  /' || true
	@tests/equiv/run_unit.sh qps_grant_port $(EQUIV_OLD)/rtl $(EQUIV_MUTANT)/rtl $(EQUIV_MUTANT)/qps_grant_port; \
	if grep -q "	DIFFERENT	" $(EQUIV_MUTANT)/qps_grant_port/result.txt 2>/dev/null; then \
	  echo "unit-equiv mutant: PASS, the proof fails with a counterexample"; \
	else \
	  echo "unit-equiv mutant: FAIL, the mutant was not found different"; exit 1; \
	fi
