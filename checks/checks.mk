# ============================================================================
# checks.mk
# Pin, clock and flat timing checks of the levels
# ============================================================================

# PNR_RUN comes from the tool include of the top Makefile. The targets read
# the hand-over files as they stand and rebuild nothing. CHECK_ARGS passes
# name=value settings, such as a tighter limit or a wrong file.

LAYOUT_CHECKS  = $(BUILD)/checks
CHECK_CORNERS ?= slow fast

.PHONY: checks check-pins check-clock check-flat check-model
.NOTPARALLEL: checks check-flat check-model

# $(1) script, $(2) log name, $(3) settings added to CHECK_ARGS
define run_check
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	 CHECK_ARGS="$(strip $(CHECK_ARGS) $(3))" $(PNR_RUN) checks/$(1).tcl > $(LAYOUT_CHECKS)/$(2).log 2>&1 || status=$$?; \
	 grep -E "^($(1):|Error)" $(LAYOUT_CHECKS)/$(2).log || true; exit $$status
endef

checks: check-pins check-clock check-flat check-model

check-pins:
	$(call run_check,pin_offsets,pin_offsets)

check-clock:
	$(call run_check,clock_tree,clock_tree)

# One corner a session, since several corners in one session mix their
# clock latencies
check-flat: $(CHECK_CORNERS:%=check-flat-%)

check-flat-%:
	$(call run_check,flat_timing,flat_timing_$*,corner=$*)

check-model: $(CHECK_CORNERS:%=check-model-%)

check-model-%: check-flat-%
	$(call run_check,model_vs_flat,model_vs_flat_$*,corner=$*)
