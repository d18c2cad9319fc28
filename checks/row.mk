# ============================================================================
# row.mk
# Link timing of abutted and folded slices
# ============================================================================

# The view run reads the committed slice views only, so it runs on a fresh
# checkout. The flat run reads the hand-off netlists and parasitics.
LINK_SKEW_NS       ?= 0.15
LINK_CORNERS       ?= slow typ fast
LINK_FLAT_CORNERS  ?= slow fast
LINK_FAULT_CORNER  ?= fast
LINK_FAULT_BEYOND  ?= 0.02

# A slice build with views and a hand-off of its own (checks.mk) names them
# to each corner's session.
link_view  = $(if $(slice_own),view_lib=$(SLICE_VIEWS)/pea_slice_$(1).lib)
link_files = $(if $(slice_own),slice_netlist=$(SLICE_HANDOFF)/pea_slice/pea_slice.v \
               slice_spef=$(SLICE_HANDOFF)/pea_slice/pea_slice_$(1).spef tile_netlist=$(TILE_HANDOFF)/pea_tile.v \
               tile_spef=$(TILE_HANDOFF)/pea_tile_$(1).spef)

# The window session takes its corners as one setting, joined by commas
link_empty        :=
link_space        := $(link_empty) $(link_empty)
LINK_CORNER_LIST   = $(subst $(link_space),$(link_comma),$(strip $(LINK_CORNERS)))
link_comma        := ,

.PHONY: check-links check-links-flat check-faults-links check-folds check-faults-folds
.NOTPARALLEL: check-links check-links-flat check-faults-links check-folds check-faults-folds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner a session, then the skew window over every corner
check-links: $(LINK_CORNERS:%=check-links-%)
	$(call run_check,row_links,row_links,session=window corners=$(LINK_CORNER_LIST) skew_ns=$(LINK_SKEW_NS))

$(LINK_CORNERS:%=check-links-%): check-links-%:
	$(call run_check,row_links,row_links_$*,corner=$* skew_ns=$(LINK_SKEW_NS) $(call link_view,$*))

# ----------------------------------------------------------------------------
# Flat row
# ----------------------------------------------------------------------------
# Each slice and tile instance with its own parasitics, against the view
# table of the same corner
check-links-flat: $(LINK_FLAT_CORNERS:%=check-links-flat-%)

$(LINK_FLAT_CORNERS:%=check-links-flat-%): check-links-flat-%: check-links-%
	$(call run_check,row_links,row_links_flat_$*,session=flat corner=$* skew_ns=$(LINK_SKEW_NS) $(call link_files,$*))

# ----------------------------------------------------------------------------
# Fault run
# ----------------------------------------------------------------------------
# A neighbour skew just beyond the late edge of the fault corner's window,
# as check-links reported it for this layout, must fail
link_fault_skew = $(shell awk '$$1 == "info" && $$2 == "$(LINK_FAULT_CORNER)" && $$3 == "window" \
                    {printf "%.3f", $$6 + $(LINK_FAULT_BEYOND)}' $(LAYOUT_CHECKS)/row_links.rpt 2>/dev/null)

check-faults-links:
	@mkdir -p $(LAYOUT_FAULTS)
	@[ -n "$(link_fault_skew)" ] || { echo "faults: FAIL  no $(LINK_FAULT_CORNER) window in" \
	 "$(LAYOUT_CHECKS)/row_links.rpt, run check-links first"; exit 1; }
	$(call expect_failure,row_links,links_skew,skew_late,corner=$(LINK_FAULT_CORNER) skew_ns=$(link_fault_skew) \
	 $(call link_view,$(LINK_FAULT_CORNER)) $(GRADE_CHECK_ARGS))
	@echo "faults: pass, the link check failed on a skew beyond its window"

# ----------------------------------------------------------------------------
# Folds
# ----------------------------------------------------------------------------
# Where the chain turns into the next row, slice k+1 is mirrored and both
# link edges face the same column. The route leaves the east edge, runs
# north by the row pitch (slice height 1103.76 um and the channel of
# arrangement AR1, 230.16 um at 125 MHz and 250.32 um at 135 MHz) and enters
# the east edge of the next slice at the same offset. The arrangement check
# runs first, since it places the rows.
FOLD_ROUTE_UM       ?= $(if $(GRADE_SUFFIX),1354.08,1333.92)
FOLD_STUB_UM        ?= 40
FOLD_BUFFER         ?= sg13g2_buf_8
FOLD_SPACING_UM     ?= 450
FOLD_CORNERS        ?= slow typ fast
FOLD_FAULT_CORNER   ?= slow
FOLD_FAULT_BEYOND   ?= 0.02

FOLD_CORNER_LIST  = $(subst $(link_space),$(link_comma),$(strip $(FOLD_CORNERS)))
FOLD_SETTINGS     = skew_ns=$(LINK_SKEW_NS) route_um=$(FOLD_ROUTE_UM) stub_um=$(FOLD_STUB_UM) \
                    buffer=$(FOLD_BUFFER) spacing_um=$(FOLD_SPACING_UM)

# One corner a session, then the windows of every corner
check-folds: check-arrangement $(FOLD_CORNERS:%=check-folds-%)
	$(call run_check,fold_links,fold_links,session=window corners=$(FOLD_CORNER_LIST) $(FOLD_SETTINGS))

$(FOLD_CORNERS:%=check-folds-%): check-folds-%:
	$(call run_check,fold_links,fold_links_$*,corner=$* $(FOLD_SETTINGS) $(call link_view,$*))

# An extra delay on every route just beyond the tightest window of the fault
# corner, as check-folds reported it for this layout, must fail. The extra
# is added before the derate, so it lands at least this far beyond.
fold_fault_extra = $(shell awk '$$1 == "info" && $$2 == "$(FOLD_FAULT_CORNER)" && $$4 == "route" && $$5 == "delay" \
                     {margin = $$(NF - 1) - $$8; if (least == "" || margin < least) least = margin} \
                     END {if (least != "") printf "%.3f", least + $(FOLD_FAULT_BEYOND)}' $(LAYOUT_CHECKS)/fold_links.rpt 2>/dev/null)

check-faults-folds: check-faults-arrangement
	@mkdir -p $(LAYOUT_FAULTS)
	@[ -n "$(fold_fault_extra)" ] || { echo "faults: FAIL  no $(FOLD_FAULT_CORNER) windows in" \
	 "$(LAYOUT_CHECKS)/fold_links.rpt, run check-folds first"; exit 1; }
	$(call expect_failure,fold_links,folds_extra,setup,corner=$(FOLD_FAULT_CORNER) extra_ns=$(fold_fault_extra) \
	 $(FOLD_SETTINGS) $(call link_view,$(FOLD_FAULT_CORNER)) $(GRADE_CHECK_ARGS))
	@echo "faults: pass, the fold check failed on a route beyond its window"
