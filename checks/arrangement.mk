# ============================================================================
# arrangement.mk
# Eight slices in folded rows, channels and sketch
# ============================================================================

# The check reads the committed slice abstract of the layout and the kit's
# technology LEF, whose TopMetal1 pitch and TopMetal2 wide spacing the flow
# platform's copy lacks. The channel widths are judged on the per-pin
# currents of the current density report, so ARRANGE_CURRENTS= leaves them
# out. Each grade has its own pin currents and full load, and its reports
# go where the current density check of that layout and grade writes.
ARRANGE_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
ARRANGE_ABSTRACT ?= views/pea_slice/pea_slice.lef
ARRANGE_CURRENTS ?= tests/cases/arrangement/pin_currents$(GRADE_SUFFIX).rpt
ARRANGE_CHECKS    = $(CURRENT_CHECKS)
ARRANGE_FAULTS    = $(ARRANGE_CHECKS)/arrangement_faults
ARRANGE_RUN      ?= AR1
ARRANGE_RUNS     ?= AR1 AR2 AR3
ARRANGE_ARGS     ?=
ARRANGE_PICTURE  ?= doc/images/pea_chip_arrangement.png
ARRANGE_CHECK     = openroad -python -no_splash -no_init -exit checks/arrangement.py

# Standard-cell power of a slice at full load in mW, the flat figure of the
# power check at each grade on the 2.1 slice (layout N17)
ARRANGE_LOAD_pea_slice     := 31.43
ARRANGE_LOAD_pea_slice_135 := 33.97
ARRANGE_FULL_LOAD_MW ?= $(ARRANGE_LOAD_$(CURRENT_LAYOUT)$(GRADE_SUFFIX))

# ----------------------------------------------------------------------------
# Arrangements
# ----------------------------------------------------------------------------
# Four rows of two with mirrored returning rows, the same with turned
# returning rows, and two rows of four. Each channel width is the least
# that the full-load rails need, rounded up to 10 um. The 135 MHz grade
# draws more current and needs wider channels. AR1 keeps release 1.6's
# channels. AR3 at 125 MHz grew from 860 to 870 um with layout N16, whose
# rails need 861.59 um there, and AR3 at 135 MHz from 930 to 940 um with
# layout N17, whose rails need 935.31 um there.
ARRANGE_AR1     = rows=4 per_row=2 orients=N,FN,N,FN channel_um=230
ARRANGE_AR2     = rows=4 per_row=2 orients=N,S,N,S channel_um=260
ARRANGE_AR3     = rows=2 per_row=4 orients=N,FN channel_um=870
ARRANGE_AR1_135 = rows=4 per_row=2 orients=N,FN,N,FN channel_um=250
ARRANGE_AR2_135 = rows=4 per_row=2 orients=N,S,N,S channel_um=280
ARRANGE_AR3_135 = rows=2 per_row=4 orients=N,FN channel_um=940

arrange_settings = run=$(1) tech_lef=$(ARRANGE_TECH_LEF) abstract=$(ARRANGE_ABSTRACT) currents=$(ARRANGE_CURRENTS) \
                   full_load_mw=$(ARRANGE_FULL_LOAD_MW) $(or $(ARRANGE_$(1)$(GRADE_SUFFIX)),$(ARRANGE_$(1)))

.PHONY: check-arrangement check-arrangements check-faults-arrangement arrangement-picture arrangement-currents \
        $(ARRANGE_RUNS:%=check-arrangement-%)
.NOTPARALLEL: check-arrangements check-faults-arrangement

# $(1) run, $(2) settings added
define arrange_check
	@mkdir -p $(ARRANGE_CHECKS)
	@status=0; \
	 CHECK_REPORTS=$(ARRANGE_CHECKS) $(ARRANGE_CHECK) $(call arrange_settings,$(1)) $(2) \
	  > $(ARRANGE_CHECKS)/arrangement_$(1).log 2>&1 || status=$$?; \
	 grep -E "^arrangement:" $(ARRANGE_CHECKS)/arrangement_$(1).log || tail -5 $(ARRANGE_CHECKS)/arrangement_$(1).log; \
	 exit $$status
endef

check-arrangement: check-arrangement-$(ARRANGE_RUN)

check-arrangements: $(ARRANGE_RUNS:%=check-arrangement-%)

$(ARRANGE_RUNS:%=check-arrangement-%): check-arrangement-%:
	$(call arrange_check,$*,$(ARRANGE_ARGS))

# ----------------------------------------------------------------------------
# Pin currents
# ----------------------------------------------------------------------------
# The feeds of the current density report are kept in tests/cases, so that
# the channels are judged without a sign-off build. The slice's layout,
# workload and grade decide them, and a release that changes any of them
# writes them anew (GRADE=135 writes the 135 MHz file).
ARRANGE_CURRENT_REPORT = $(CURRENT_CHECKS)/current_density.rpt

arrangement-currents:
	@{ grep -m1 "^current_density: pass " $(ARRANGE_CURRENT_REPORT); \
	   echo "# Supply pin feeds of the current density report of $(CURRENT_LAYOUT) at $(GRADE) MHz, written by make arrangement-currents (checks/arrangement.mk)"; \
	   grep -E "^(VDD|VSS): |^  feeds: |^    [A-Za-z]|^  [0-9]+ pins feed no current" $(ARRANGE_CURRENT_REPORT); \
	 } > $(ARRANGE_CURRENTS).new
	@grep -q "^current_density: pass " $(ARRANGE_CURRENTS).new || { echo "arrangement: FAIL  no passing current density report"; exit 1; }
	@mv $(ARRANGE_CURRENTS).new $(ARRANGE_CURRENTS)
	@echo "arrangement: $(ARRANGE_CURRENTS) written"

# ----------------------------------------------------------------------------
# Sketch
# ----------------------------------------------------------------------------
arrangement-picture: check-arrangement
	@klayout -zz -r flow/arrangement_picture.py -rd def_arg=$(ARRANGE_CHECKS)/arrangement_$(ARRANGE_RUN).def \
	 -rd lef_arg=$(ARRANGE_ABSTRACT) -rd out_arg=$(abspath $(ARRANGE_PICTURE)) -rd width_arg=1600

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
# Each run of AR1 on one wrong input must end with status 1 and a failure of
# the named item. The abstract without its SYMMETRY statement stands for
# the release 1.4 abstract, the case files of tests/cases/arrangement hold
# wrong settings.
# $(1) case, $(2) item that must fail, $(3) settings added
define arrange_fault
	@mkdir -p $(ARRANGE_FAULTS)
	@status=0; \
	 CHECK_REPORTS=$(ARRANGE_FAULTS) $(ARRANGE_CHECK) $(call arrange_settings,AR1) run=$(1) $(3) \
	  > $(ARRANGE_FAULTS)/$(1).log 2>&1 || status=$$?; \
	 grep -E "^arrangement: FAIL" $(ARRANGE_FAULTS)/$(1).log || true; \
	 if [ $$status -eq 1 ] && grep -qE "^arrangement: FAIL  $(2) " $(ARRANGE_FAULTS)/$(1).log; then \
	   echo "faults: pass  arrangement fails on $(1) with $(2)"; \
	 else \
	   echo "faults: FAIL  arrangement ended with status $$status on $(1) and no failure of $(2)"; exit 1; \
	 fi
endef

ARRANGE_NO_SYMMETRY = $(ARRANGE_FAULTS)/pea_slice_no_symmetry.lef
arrange_case        = $(shell cat tests/cases/arrangement/$(1).args)

check-faults-arrangement:
	@mkdir -p $(ARRANGE_FAULTS)
	@grep -v "^ *SYMMETRY " $(ARRANGE_ABSTRACT) > $(ARRANGE_NO_SYMMETRY)
	@! cmp -s $(ARRANGE_ABSTRACT) $(ARRANGE_NO_SYMMETRY) || \
	 { echo "faults: FAIL  $(ARRANGE_ABSTRACT) has no SYMMETRY statement to remove"; exit 1; }
	$(call arrange_fault,no_symmetry,symmetry,abstract=$(ARRANGE_NO_SYMMETRY))
	$(call arrange_fault,returning_row_n,abutment,$(call arrange_case,returning_row_n))
	$(call arrange_fault,off_grid,tracks,$(call arrange_case,off_grid))
	$(call arrange_fault,narrow_channel,channels,$(call arrange_case,narrow_channel))
	$(if $(GRADE_SUFFIX),$(call arrange_fault,channel_125,channels,$(ARRANGE_AR1)))
	@echo "faults: pass, the arrangement check failed on every wrong input"
