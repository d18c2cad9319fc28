# ============================================================================
# current.mk
# Supply current density of the slice's power grid
# ============================================================================

# The check reads the current tables of the sign-off IR step and the database
# named in its scripts, so it runs on the layout that sign-off solved. The
# slice is solved by its configuration of each grade, and each grade
# reports into the folder of the layout checks of that grade.
CURRENT_LAYOUT  = $(SLICE_BUILD)
CURRENT_CONFIG  = pea_slice$(GRADE_SUFFIX)
CURRENT_IR     ?= $(BUILD)/signoff/$(CURRENT_CONFIG)/ir
CURRENT_SUFFIX  = $(CHECK_SUFFIX)$(GRADE_SUFFIX)
CURRENT_CHECKS  = $(BUILD)/checks$(CURRENT_SUFFIX)
CURRENT_FAULTS  = $(CURRENT_CHECKS)/current_faults
CURRENT_ARGS   ?=
CURRENT_RUN     = openroad -python -no_splash -no_init -exit checks/current_density.py

.PHONY: check-current check-faults-current

check-current:
	@mkdir -p $(CURRENT_CHECKS)
	@status=0; \
	 CHECK_REPORTS=$(CURRENT_CHECKS) $(CURRENT_RUN) ir=$(CURRENT_IR) $(CURRENT_ARGS) \
	  > $(CURRENT_CHECKS)/current_density.log 2>&1 || status=$$?; \
	 grep -E "^current_density:" $(CURRENT_CHECKS)/current_density.log || tail -5 $(CURRENT_CHECKS)/current_density.log; \
	 exit $$status

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
# Each wrong input is a copy of the VDD current table of CURRENT_IR with the
# rows of one case file added, beside links to the other files of the step.
# The over-limit case adds a 60 mA segment on a VDD TopMetal1 strap (20 mA/um
# against 15) and must end with status 1. The unparsed case adds a row with a
# letter in a number and must end with status 2.
# $(1) case, $(2) expected status, $(3) line that must be printed
define current_fault
	@rm -rf $(CURRENT_FAULTS)/$(1) && mkdir -p $(CURRENT_FAULTS)/$(1)
	@for file in $(abspath $(wildcard $(CURRENT_IR)/*)); do ln -s $$file $(CURRENT_FAULTS)/$(1)/; done
	@rm -f $(CURRENT_FAULTS)/$(1)/VDD.current.csv
	@cat $(CURRENT_IR)/VDD.current.csv tests/cases/current/$(1).csv > $(CURRENT_FAULTS)/$(1)/VDD.current.csv
	@status=0; \
	 CHECK_REPORTS=$(CURRENT_FAULTS) $(CURRENT_RUN) ir=$(CURRENT_FAULTS)/$(1) \
	  report=$(CURRENT_FAULTS)/$(1).rpt > $(CURRENT_FAULTS)/$(1).log 2>&1 || status=$$?; \
	 grep -E "^current_density: FAIL" $(CURRENT_FAULTS)/$(1).log || true; \
	 if [ $$status -eq $(2) ] && grep -qE "^current_density: FAIL  $(3)" $(CURRENT_FAULTS)/$(1).log; then \
	   echo "faults: pass  current_density fails on $(1) with status $(2)"; \
	 else \
	   echo "faults: FAIL  current_density ended with status $$status on $(1), not $(2) with '$(3)'"; exit 1; \
	 fi
endef

check-faults-current:
	@[ -d "$(CURRENT_IR)" ] || { echo "faults: FAIL  the sign-off IR step $(CURRENT_IR) is missing"; exit 1; }
	$(call current_fault,over_limit,1,VDD TopMetal1 )
	$(call current_fault,unparsed,2,input .*VDD.current.csv line [0-9]+ is not understood)
	@echo "faults: pass, the current density check failed on both wrong inputs"
