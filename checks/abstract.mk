# ============================================================================
# abstract.mk
# Slice abstract and pin order against release 1.6
# ============================================================================

# A chip built for release 1.6 places the new slice with that release's
# abstract, so the hand-off LEF and pin order are held to the copies in
# tests/cases/abstract. The check reads the files as they stand.
ABSTRACT_LEF      ?= $(BUILD)/handoff/pea_slice/pea_slice.lef
ABSTRACT_PINS     ?= $(BUILD)/handoff/pea_slice/pea_slice_pins.txt
ABSTRACT_REF_LEF  ?= tests/cases/abstract/pea_slice.lef
ABSTRACT_REF_PINS ?= tests/cases/abstract/pea_slice_pins.txt
ABSTRACT_CHECKS    = $(BUILD)/checks
ABSTRACT_FAULTS    = $(ABSTRACT_CHECKS)/abstract_faults
ABSTRACT_RUN       = python3 checks/abstract.py --ref-lef $(ABSTRACT_REF_LEF) --ref-pins $(ABSTRACT_REF_PINS)

.PHONY: check-abstract check-faults-abstract
.NOTPARALLEL: check-faults-abstract

check-abstract:
	@$(ABSTRACT_RUN) --lef $(ABSTRACT_LEF) --pins $(ABSTRACT_PINS) --report $(ABSTRACT_CHECKS)/abstract.rpt

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
# Each wrong input is a copy of the new LEF or pin order with one change.
# The moved pin (on Metal2 at the north edge) goes one Metal2 track, 0.48 um,
# along the edge. The swapped lines are the first two pin lines of the pin
# order. Both must end with status 1 and name the difference. A statement
# that the check does not know, put into a PIN, and an empty pin order must
# end with status 2.
#
# The named difference must be one that the run on the unchanged files does
# not report, because a new layout that already differs from the reference
# would otherwise let a fault case pass without the fault being seen.
ABSTRACT_FAULT_PIN ?= apb_addr[0]
ABSTRACT_TRACK_UM  ?= 0.48

# $(1) case, $(2) LEF, $(3) pin order, $(4) expected status, $(5) text of the
# line that must be printed
define abstract_fault
	@status=0; \
	 $(ABSTRACT_RUN) --lef $(2) --pins $(3) --report $(ABSTRACT_FAULTS)/$(1).rpt \
	  > $(ABSTRACT_FAULTS)/$(1).log 2>&1 || status=$$?; \
	 grep -E "^abstract: FAIL" $(ABSTRACT_FAULTS)/$(1).log | head -3 || true; \
	 { cat $(ABSTRACT_FAULTS)/$(1).log; cat $(ABSTRACT_FAULTS)/$(1).rpt 2>/dev/null || true; } \
	  | { grep -F -- '$(5)' || true; } | sort -u > $(ABSTRACT_FAULTS)/$(1).found; \
	 if [ $$status -eq $(4) ] && comm -23 $(ABSTRACT_FAULTS)/$(1).found $(ABSTRACT_FAULTS)/unchanged.found | grep -q .; then \
	   echo "faults: pass  abstract fails on $(1) with status $(4)"; \
	 else \
	   echo "faults: FAIL  abstract ended with status $$status on $(1), not $(4) with a new '$(5)'"; exit 1; \
	 fi
endef

check-faults-abstract:
	@rm -rf $(ABSTRACT_FAULTS) && mkdir -p $(ABSTRACT_FAULTS)
	@status=0; \
	 $(ABSTRACT_RUN) --lef $(ABSTRACT_LEF) --pins $(ABSTRACT_PINS) --report $(ABSTRACT_FAULTS)/unchanged.rpt \
	  > $(ABSTRACT_FAULTS)/unchanged.log 2>&1 || status=$$?; \
	 [ $$status -le 1 ] || { tail -1 $(ABSTRACT_FAULTS)/unchanged.log; \
	   echo "faults: FAIL  abstract ended with status $$status on the unchanged files"; exit 1; }; \
	 cat $(ABSTRACT_FAULTS)/unchanged.log $(ABSTRACT_FAULTS)/unchanged.rpt | sort -u > $(ABSTRACT_FAULTS)/unchanged.found

	@awk -v pin='$(ABSTRACT_FAULT_PIN)' -v step=$(ABSTRACT_TRACK_UM) ' \
	  $$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + step); $$4 = sprintf("%.3f", $$4 + step); moved = 1 } \
	  { print }' $(ABSTRACT_LEF) > $(ABSTRACT_FAULTS)/moved_pin.lef
	@! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_FAULTS)/moved_pin.lef || \
	 { echo "faults: FAIL  $(ABSTRACT_LEF) has no rectangle of pin $(ABSTRACT_FAULT_PIN) to move"; exit 1; }
	$(call abstract_fault,moved_pin,$(ABSTRACT_FAULTS)/moved_pin.lef,$(ABSTRACT_PINS),1,abstract: FAIL  pin $(ABSTRACT_FAULT_PIN))

	@awk '/^#/ || swapped { print; next } \
	  { held[++count] = $$0; if (count == 2) { print held[2]; print held[1]; swapped = 1 } }' \
	  $(ABSTRACT_PINS) > $(ABSTRACT_FAULTS)/swapped_lines.txt
	@! cmp -s $(ABSTRACT_PINS) $(ABSTRACT_FAULTS)/swapped_lines.txt || \
	 { echo "faults: FAIL  $(ABSTRACT_PINS) has no two different pin lines to swap"; exit 1; }
	$(call abstract_fault,swapped_lines,$(ABSTRACT_LEF),$(ABSTRACT_FAULTS)/swapped_lines.txt,1,abstract: FAIL  pin order line)

	@awk -v pin='$(ABSTRACT_FAULT_PIN)' '{ print } $$1 == "PIN" && $$2 == pin { print "    SHAPE ABUTMENT ;" }' \
	  $(ABSTRACT_LEF) > $(ABSTRACT_FAULTS)/unknown_statement.lef
	$(call abstract_fault,unknown_statement,$(ABSTRACT_FAULTS)/unknown_statement.lef,$(ABSTRACT_PINS),2,is not understood in PIN $(ABSTRACT_FAULT_PIN))

	@grep "^#" $(ABSTRACT_PINS) > $(ABSTRACT_FAULTS)/comments_only.txt
	$(call abstract_fault,comments_only,$(ABSTRACT_LEF),$(ABSTRACT_FAULTS)/comments_only.txt,2,holds comments only)
	@echo "faults: pass, the abstract check failed on every wrong input"
