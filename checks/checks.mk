# ============================================================================
# checks.mk
# Pin, clock, flat timing and spare cell checks of the levels
# ============================================================================

# PNR_RUN comes from the tool include of the top Makefile. The targets read
# the hand-over files as they stand and rebuild nothing. CHECK_ARGS passes
# name=value settings, such as a tighter limit or a wrong file.

LAYOUT_CHECKS  = $(BUILD)/checks$(CHECK_SUFFIX)$(GRADE_SUFFIX)
LAYOUT_FAULTS  = $(LAYOUT_CHECKS)/faults
CHECK_CORNERS ?= slow typ fast
CLOCK_CORNERS ?= slow fast
FAULT_CORNER  ?= slow

.PHONY: checks check-exit check-faults check-faults-model-slice check-pins check-clock check-flat check-model check-model-slice \
        hold-breakdown \
        check-spares check-spares-eco check-faults-spares check-faults-spares-used
.NOTPARALLEL: checks check-exit check-faults check-clock check-flat check-model check-model-slice

# Another slice build (SLICE_BUILD) is named to each check that reads the
# slice. Its reports need a folder of their own, because the checks reuse a
# scaled SPEF copy while it is newer than its source.
SLICE_FINAL      = $(BUILD)/$(SLICE_BUILD)/final/pea_slice
SLICE_CHECK_ARGS = $(if $(CHECK_SUFFIX),pin_offsets.slice_def=$(SLICE_FINAL).def \
                   $(foreach check,clock_tree flat_timing model_vs_flat, \
                     $(check).slice_netlist=$(SLICE_FINAL).v $(check).slice_spef=$(SLICE_FINAL).spef)) \
                   $(GRADE_CHECK_ARGS)

# The slice's committed views are in views/pea_slice and its hand-off in
# build/handoff. Another slice build named in SLICE_OWN_VIEWS has a folder
# of each of its own, views/SLICE_BUILD and build/handoff_SUFFIX.
SLICE_OWN_VIEWS ?=
slice_own        = $(filter $(SLICE_OWN_VIEWS),$(SLICE_BUILD))
SLICE_VIEWS     ?= views/$(if $(slice_own),$(SLICE_BUILD),pea_slice)
SLICE_HANDOFF   ?= $(BUILD)/handoff$(if $(slice_own),_$(SLICE_BUILD:pea_slice_%=%))
TILE_HANDOFF    ?= $(firstword $(wildcard $(SLICE_HANDOFF)/pea_tile) $(BUILD)/handoff/pea_tile)

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE=135 (top Makefile) gives the checks that read constraints the
# 135 MHz files, and the link and fold checks its period. Nothing is added
# at 125 MHz, so those runs read the defaults of each script.
GRADE_TILE_SDC   := clock_tree hold_cells
GRADE_SLICE_SDC  := clock_tree hold_cells flat_timing model_vs_flat
GRADE_PERIOD_SET := row_links fold_links
GRADE_CHECK_ARGS  = $(if $(GRADE_SUFFIX), \
                      $(GRADE_TILE_SDC:%=%.tile_sdc=$(pea_tile_GRADE_SDC)) \
                      $(GRADE_SLICE_SDC:%=%.slice_sdc=$(pea_slice_GRADE_SDC)) \
                      $(GRADE_PERIOD_SET:%=%.period_ns=$(GRADE_PERIOD)))

# One target at the 135 MHz grade as a step of its own, for example
# grade135-check-flat
grade135-%:
	+@$(MAKE) --no-print-directory -k GRADE=135 $*

# $(1) script, $(2) log name, $(3) settings added to CHECK_ARGS
define run_check
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	 CHECK_REPORTS=$(LAYOUT_CHECKS) CHECK_ARGS="$(strip $(SLICE_CHECK_ARGS) $(CHECK_ARGS) $(3))" \
	 $(PNR_RUN) checks/$(1).tcl > $(LAYOUT_CHECKS)/$(2).log 2>&1 || status=$$?; \
	 grep -E "^($(1):|Error)" $(LAYOUT_CHECKS)/$(2).log || true; exit $$status
endef

checks: check-pins check-clock check-flat check-model

# ----------------------------------------------------------------------------
# Exit criteria of the layout
# ----------------------------------------------------------------------------
# Matched pin offsets, clock insertion and skew at the slow and fast corners,
# and the tile views against flat timing at every corner
check-exit: check-pins check-clock check-model

check-pins:
	$(call run_check,pin_offsets,pin_offsets)

# One corner a session, since several corners in one session mix their
# clock latencies
check-clock: $(CLOCK_CORNERS:%=check-clock-%)

check-clock-%:
	$(call run_check,clock_tree,clock_tree_$*,corner=$*)

check-flat: $(CHECK_CORNERS:%=check-flat-%)

check-flat-%:
	$(call run_check,flat_timing,flat_timing_$*,corner=$*)

# The flat session of a comparison writes the port paths that its view
# session is compared against, with the port offsets of the flat check.
check-model: $(CHECK_CORNERS:%=check-model-%)

check-model-flat-tile-%: check-flat-%
	$(call run_check,model_vs_flat,model_vs_flat_tile_$*_flat,level=tile corner=$* session=flat)

check-model-%: check-model-flat-tile-%
	$(call run_check,model_vs_flat,model_vs_flat_tile_$*,level=tile corner=$* session=view)

# The slice views against the slice's flat timing, on its own port paths.
# The views are those of the hand-off, so both must be of one slice build.
check-model-slice: $(CHECK_CORNERS:%=check-model-slice-%)

# The hand-off views are of build/pea_slice, and a slice build with views
# of its own is compared with those.
check-model-flat-slice-%: check-flat-%
	@[ -n "$(slice_own)" ] || [ "$(SLICE_BUILD)" = "pea_slice" ] || { echo "model_vs_flat: FAIL  input  the" \
	 "hand-off views are of pea_slice and the flat timing of $(SLICE_BUILD), which has no views of its own"; exit 2; }
	$(call run_check,model_vs_flat,model_vs_flat_slice_$*_flat,level=slice corner=$* session=flat)

check-model-slice-%: check-model-flat-slice-%
	$(call run_check,model_vs_flat,model_vs_flat_slice_$*,level=slice corner=$* session=view \
	 $(if $(slice_own),view_lib=$(SLICE_HANDOFF)/pea_slice/pea_slice_$*.lib))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Count, reach, ties and density of the spare modules in each level's final
# database
SPARE_LEVELS := pea_tile pea_slice

check-spares: $(SPARE_LEVELS:%=check-spares-%)

check-spares-%:
	$(call run_check,spares,spares_$*,level=$* $(if $(and $(CHECK_SUFFIX),$(filter pea_slice,$*)),db=$(SLICE_FINAL).odb))

# The slice after its metal-only change, with the same rules for its free
# spares and the used ones listed
SPARE_ECO_DB ?= $(BUILD)/pea_slice_eco/final/pea_slice.odb

check-spares-eco:
	$(call run_check,spares,spares_pea_slice_eco,level=pea_slice db=$(SPARE_ECO_DB) report=spares_pea_slice_eco)

# ----------------------------------------------------------------------------
# Hold delay cells
# ----------------------------------------------------------------------------
# The slice top's hold delay cells by path class at the fast corner. Another
# build, corner or stage is named in CHECK_ARGS (build_dir, corner, stage).
hold-breakdown:
	$(call run_check,hold_cells,hold_cells)

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
# Each check of the exit criteria runs once on a wrong input and must fail on
# its limit, with status 1 and the named item. Status 2 (the check could not
# run) or a pass fails the target.
# $(1) script, $(2) log name, $(3) item that must fail, $(4) settings
define expect_failure
	@status=0; \
	 CHECK_REPORTS=$(LAYOUT_FAULTS) CHECK_ARGS="$(strip $(4))" \
	 $(PNR_RUN) checks/$(1).tcl > $(LAYOUT_FAULTS)/$(2).log 2>&1 || status=$$?; \
	 grep -E "^$(1): FAIL  $(3) " $(LAYOUT_FAULTS)/$(2).log || true; \
	 if [ $$status -eq 1 ] && grep -qE "^$(1): FAIL  $(3) " $(LAYOUT_FAULTS)/$(2).log; then \
	   echo "faults: pass  $(2) fails on $(3)"; \
	 else \
	   echo "faults: FAIL  $(2) ended with status $$status and no failure of $(3)"; exit 1; \
	 fi
endef

FAULT_PINS  = tile_lef=$(LAYOUT_FAULTS)/pea_tile_moved.lef
FAULT_CLOCK = corner=$(FAULT_CORNER) slice_netlist=$(LAYOUT_FAULTS)/pea_slice_buffered.v
FAULT_MODEL = level=tile corner=$(FAULT_CORNER) session=view \
              view_lib=$(LAYOUT_FAULTS)/pea_tile_$(FAULT_CORNER)_arc.lib \
              offsets=$(LAYOUT_CHECKS)/flat_timing_$(FAULT_CORNER).offsets \
              flat_paths=$(LAYOUT_CHECKS)/model_vs_flat_tile_$(FAULT_CORNER).flat

check-faults: check-model-flat-tile-$(FAULT_CORNER)
	@mkdir -p $(LAYOUT_FAULTS)
	@status=0; \
	 CHECK_REPORTS=$(LAYOUT_FAULTS) CHECK_ARGS="corner=$(FAULT_CORNER)" \
	 $(PNR_RUN) checks/faults.tcl > $(LAYOUT_FAULTS)/faults.log 2>&1 || status=$$?; \
	 grep -E "^(faults:|Error)" $(LAYOUT_FAULTS)/faults.log || true; exit $$status
	$(call expect_failure,pin_offsets,pins_moved,tile,$(FAULT_PINS))
	$(call expect_failure,clock_tree,clock_buffered,skew,$(FAULT_CLOCK))
	$(call expect_failure,model_vs_flat,model_arc,slack_difference,$(FAULT_MODEL))
	@echo "faults: pass, every check failed on its wrong input"

# The slice view check on two wrong copies of the hand-off's slice view: one
# with the clk arcs of an output 0.3 ns later, which must fail the 0.1 ns
# limit while the excepted reset pins keep within their bounds, and one
# without the arcs from rst_n to the outputs, which must fail as timed on one
# side only. The hand-off view with latest clock arrivals of 0.1 ns must then
# fail the rst_n exception.
FAULT_SLICE_VIEW  = $(LAYOUT_FAULTS)/pea_slice_$(FAULT_CORNER)
FAULT_SLICE_MODEL = level=slice corner=$(FAULT_CORNER) session=view \
                    offsets=$(LAYOUT_CHECKS)/flat_timing_$(FAULT_CORNER).offsets \
                    flat_paths=$(LAYOUT_CHECKS)/model_vs_flat_slice_$(FAULT_CORNER).flat

check-faults-model-slice: check-model-flat-slice-$(FAULT_CORNER)
	@mkdir -p $(LAYOUT_FAULTS)
	@status=0; \
	 CHECK_REPORTS=$(LAYOUT_FAULTS) CHECK_ARGS="corner=$(FAULT_CORNER)" \
	 $(PNR_RUN) checks/slice_view_faults.tcl > $(LAYOUT_FAULTS)/slice_view_faults.log 2>&1 || status=$$?; \
	 grep -E "^(faults:|Error)" $(LAYOUT_FAULTS)/slice_view_faults.log || true; exit $$status
	$(call expect_failure,model_vs_flat,model_slice_arc,slack_difference,$(FAULT_SLICE_MODEL) \
	 view_lib=$(FAULT_SLICE_VIEW)_arc.lib)
	@for pin in rst_n presetn; do \
	   grep -qE "^model_vs_flat: pass  exception_$$pin " $(LAYOUT_FAULTS)/model_slice_arc.log \
	   || { echo "faults: FAIL  model_slice_arc did not pass exception_$$pin"; exit 1; }; \
	 done; echo "faults: pass  model_slice_arc keeps rst_n and presetn within their bounds"
	$(call expect_failure,model_vs_flat,model_slice_no_rst_n,timed_alike,$(FAULT_SLICE_MODEL) \
	 view_lib=$(FAULT_SLICE_VIEW)_no_rst_n.lib)
	$(call expect_failure,model_vs_flat,model_slice_low_bounds,exception_rst_n,$(FAULT_SLICE_MODEL) \
	 latest_arrivals=$(FAULT_SLICE_VIEW)_low.latest)
	@echo "faults: pass, the slice view check failed on both wrong views and on bounds too small"

# The spare check on a copy of the tile's final database without module 00,
# whose removal leaves the tile's south-west corner out of reach
FAULT_SPARE_MODULE ?= 00
FAULT_SPARES        = level=pea_tile db=$(LAYOUT_FAULTS)/pea_tile_no_spare$(FAULT_SPARE_MODULE).odb

check-faults-spares:
	$(call run_check,spares_fault,spares_fault,module=$(FAULT_SPARE_MODULE) fault_dir=$(LAYOUT_FAULTS))
	$(call expect_failure,spares,spares_module_removed,reach_sdfrbpq_1,$(FAULT_SPARES))
	@echo "faults: pass, the spare check failed on its wrong input"

# The spare check on two copies of the slice's final database, each with one
# spare connected half-way: an input on a logic net with the output open,
# and the output driving a logic pin with an input open
FAULT_HALF_SPARE ?= spare00_nand2_1_0
FAULT_HALF_WAYS  := input output

.NOTPARALLEL: check-faults-spares-used

check-faults-spares-used: $(FAULT_HALF_WAYS:%=check-faults-spares-half-%)
	@echo "faults: pass, the spare check failed on every half-connected spare"

check-faults-spares-half-%:
	$(call run_check,spares_fault,spares_half_$*,level=pea_slice fault=$* spare=$(FAULT_HALF_SPARE) fault_dir=$(LAYOUT_FAULTS))
	$(call expect_failure,spares,spares_half_$*,connected,level=pea_slice db=$(LAYOUT_FAULTS)/pea_slice_half_$*.odb)
