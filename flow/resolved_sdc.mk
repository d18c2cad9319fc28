# ============================================================================
# resolved_sdc.mk
# Hand-off constraints with resolved port references
# ============================================================================

# BUILD, FLOW_LIB, PNR_RUN and the stamp macro come from the top Makefile,
# which includes this file after them.

RESOLVED_OUT            ?= $(BUILD)/handoff
RESOLVED_FROM_pea_tile  ?= $(BUILD)/pea_tile
RESOLVED_FROM_pea_slice ?= $(BUILD)/pea_slice
RESOLVED_WORK            = $(RESOLVED_OUT)/work/resolved
RESOLVED_CHECKS          = $(RESOLVED_OUT)/work/resolved_checks
RESOLVED_LEVELS         := pea_tile pea_slice
RESOLVED_MODES          := func func_135 scan_shift
RESOLVED_CORNERS        := slow typ fast
RESOLVED_FAULT_CORNER   ?= slow

# The slice's timing views of the tile lie beside the slice build
resolved_tile_views      = $(dir $(RESOLVED_FROM_pea_slice))pea_tile/views
resolved_parts_pea_tile  :=
resolved_parts_pea_slice  = $(foreach corner,$(RESOLVED_CORNERS),$(resolved_tile_views)/pea_tile_$(corner).lib)

# Sign-off chooses the reference register at each corner on its own, so
# each mode and grade gets a copy for each corner. The slow copy stands for
# the set in the rules.
resolved_stem = $(RESOLVED_OUT)/$(1)/$(1)_$(2)_resolved
resolved_sdc  = $(call resolved_stem,$(1),$(2))_slow.sdc
resolved_set  = $(RESOLVED_CORNERS:%=$(call resolved_stem,$(1),$(2))_%.sdc)

# $(1) level, $(2) mode. Each corner is measured in a session of its own,
# and a last session writes the copy.
define resolved_level_mode
$(RESOLVED_WORK)/$(1)/$(2).sha1: $(RESOLVED_FROM_$(1))/final/$(1).odb $(RESOLVED_FROM_$(1))/final/$(1).spef \
                                 $(resolved_parts_$(1)) constraints/$(1)_$(2).sdc flow/resolve_sdc.tcl \
                                 flow/$(1)/setup.tcl $(FLOW_LIB) flow/scale_spef.py FORCE
	$$(call stamp,$(RESOLVED_CORNERS))

$(call resolved_sdc,$(1),$(2)): $(RESOLVED_WORK)/$(1)/$(2).sha1
	@echo "resolved-sdc: $(1) $(2) from $(RESOLVED_FROM_$(1))/final"
	@mkdir -p $$(@D) $(RESOLVED_WORK)/$(1)
	@for step in $(RESOLVED_CORNERS) write; do \
	   log=$(RESOLVED_WORK)/$(1)/$(2)_$$$$step.log; \
	   FLOW_BLOCK=$(1) FLOW_BUILD=$(RESOLVED_FROM_$(1)) RESOLVE_SDC=constraints/$(1)_$(2).sdc \
	   RESOLVE_WORK=$(RESOLVED_WORK)/$(1) RESOLVE_CORNER=$$$${step%write} RESOLVE_OUT=$(call resolved_stem,$(1),$(2)) \
	   $(PNR_RUN) flow/resolve_sdc.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	 done
	@grep "^resolve_sdc: .* reference" $(RESOLVED_WORK)/$(1)/$(2)_write.log

$(filter-out $(call resolved_sdc,$(1),$(2)),$(call resolved_set,$(1),$(2))): $(call resolved_sdc,$(1),$(2)) ;
endef

$(foreach level,$(RESOLVED_LEVELS),$(foreach mode,$(RESOLVED_MODES), \
  $(eval $(call resolved_level_mode,$(level),$(mode)))))

RESOLVED_FILES = $(foreach level,$(RESOLVED_LEVELS),$(foreach mode,$(RESOLVED_MODES),$(call resolved_set,$(level),$(mode))))

handoff-resolved-sdc: $(RESOLVED_FILES)

# ----------------------------------------------------------------------------
# Port slack against the project's constraints
# ----------------------------------------------------------------------------
# $(1) report folder, $(2) log name, $(3) settings
define port_reference_run
	@mkdir -p $(1)
	@status=0; CHECK_REPORTS=$(1) CHECK_ARGS="$(strip $(3))" \
	 $(PNR_RUN) checks/port_reference.tcl > $(1)/$(2).log 2>&1 || status=$$?; \
	 grep -E "^(port_reference: (pass|FAIL)|Error)" $(1)/$(2).log || true; exit $$status
endef

# $(1) level, $(2) mode, $(3) corners, $(4) report folder, $(5) resolved copy
define port_reference_sessions
	@mkdir -p $(4)
	@for corner in $(3); do for variant in project resolved; do \
	   log=$(4)/$(1)_$(2)_$$$${corner}_$$$$variant.log; \
	   CHECK_REPORTS=$(4) CHECK_ARGS="level=$(1) final_dir=$(RESOLVED_FROM_$(1))/final \
	   tile_views=$(resolved_tile_views) sdc=constraints/$(1)_$(2).sdc resolved_sdc=$(5)_$$$${corner}.sdc \
	   corner=$$$$corner variant=$$$$variant" $(PNR_RUN) checks/port_reference.tcl > $$$$log 2>&1 \
	   || { grep -E "^(port_reference: FAIL|Error)" $$$$log; tail -5 $$$$log; exit 1; }; \
	 done; done
endef

# $(1) level, $(2) mode
define check_resolved_level_mode
check-resolved-sdc-$(1)-$(2): $(call resolved_sdc,$(1),$(2))
$(call port_reference_sessions,$(1),$(2),$(RESOLVED_CORNERS),$(RESOLVED_CHECKS),$(call resolved_stem,$(1),$(2)))
	$$(call port_reference_run,$(RESOLVED_CHECKS),$(1)_$(2),level=$(1) sdc=constraints/$(1)_$(2).sdc role=compare)
endef

$(foreach level,$(RESOLVED_LEVELS),$(foreach mode,$(RESOLVED_MODES), \
  $(eval $(call check_resolved_level_mode,$(level),$(mode)))))

RESOLVED_CHECK_TARGETS = $(foreach level,$(RESOLVED_LEVELS),$(RESOLVED_MODES:%=check-resolved-sdc-$(level)-%))

# Every level and mode is compared before the result is given
check-resolved-sdc:
	@status=0; for target in $(RESOLVED_CHECK_TARGETS); do \
	   $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; done; \
	 if [ $$status = 0 ]; then echo "port_reference: pass at every level, mode and grade"; \
	 else echo "port_reference: FAIL at one level, mode or grade at least"; fi; exit $$status

# ----------------------------------------------------------------------------
# Fault: a reference register at the far end of the slice's clock tree
# ----------------------------------------------------------------------------
RESOLVED_FAULTS = $(RESOLVED_CHECKS)/faults
RESOLVED_FAR_STEM = $(RESOLVED_FAULTS)/pea_slice_func_far
RESOLVED_FAR      = $(RESOLVED_FAR_STEM)_$(RESOLVED_FAULT_CORNER).sdc

$(RESOLVED_FAR): $(call resolved_sdc,pea_slice,func)
	@mkdir -p $(@D)
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(RESOLVED_FROM_pea_slice) RESOLVE_SDC=constraints/pea_slice_func.sdc \
	 RESOLVE_WORK=$(RESOLVED_WORK)/pea_slice RESOLVE_OUT=$(RESOLVED_FAR_STEM) RESOLVE_FARTHEST=1 \
	 $(PNR_RUN) flow/resolve_sdc.tcl > $(RESOLVED_FAULTS)/far.log 2>&1 || { tail -20 $(RESOLVED_FAULTS)/far.log; exit 1; }
	@grep "^resolve_sdc: .* reference" $(RESOLVED_FAULTS)/far.log

check-faults-resolved-sdc: $(RESOLVED_FAR)
	@status=0; \
	 $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) resolved-fault-run > $(RESOLVED_FAULTS)/fault_run.log 2>&1 || status=$$?; \
	 grep "^port_reference: \(pass\|FAIL\)  pea_slice_func_" $(RESOLVED_FAULTS)/fault_run.log || true; \
	 if [ $$status = 0 ]; then echo "faults: FAIL  port_reference passed a reference register far from the mean"; exit 1; \
	 elif grep -q "^port_reference: FAIL  pea_slice_func_$(RESOLVED_FAULT_CORNER) " $(RESOLVED_FAULTS)/fault_run.log; then \
	   echo "faults: pass  port_reference failed on a reference register far from the mean"; \
	 else echo "faults: FAIL  port_reference stopped without comparing the slack"; exit 1; fi

define resolved_fault_run
resolved-fault-run: $(RESOLVED_FAR)
$(call port_reference_sessions,pea_slice,func,$(RESOLVED_FAULT_CORNER),$(RESOLVED_FAULTS),$(RESOLVED_FAR_STEM))
	$$(call port_reference_run,$(RESOLVED_FAULTS),pea_slice_func, \
	  level=pea_slice sdc=constraints/pea_slice_func.sdc role=compare corners=$(RESOLVED_FAULT_CORNER))
endef

$(eval $(resolved_fault_run))

.PHONY: handoff-resolved-sdc check-resolved-sdc check-faults-resolved-sdc resolved-fault-run $(RESOLVED_CHECK_TARGETS)
