# ============================================================================
# row.mk
# Link timing of abutted slices in a row
# ============================================================================

# The view run reads the committed slice views only, so it runs on a fresh
# checkout. The flat run reads the hand-off netlists and parasitics.
LINK_SKEW_NS       ?= 0.15
LINK_CORNERS       ?= slow typ fast
LINK_FLAT_CORNERS  ?= slow fast
LINK_FAULT_CORNER  ?= fast
LINK_FAULT_SKEW_NS ?= 0.55

# The window session takes its corners as one setting, joined by commas
link_empty        :=
link_space        := $(link_empty) $(link_empty)
LINK_CORNER_LIST   = $(subst $(link_space),$(link_comma),$(strip $(LINK_CORNERS)))
link_comma        := ,

.PHONY: check-links check-links-flat check-faults-links
.NOTPARALLEL: check-links check-links-flat check-faults-links

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner a session, then the skew window over every corner
check-links: $(LINK_CORNERS:%=check-links-%)
	$(call run_check,row_links,row_links,session=window corners=$(LINK_CORNER_LIST) skew_ns=$(LINK_SKEW_NS))

$(LINK_CORNERS:%=check-links-%): check-links-%:
	$(call run_check,row_links,row_links_$*,corner=$* skew_ns=$(LINK_SKEW_NS))

# ----------------------------------------------------------------------------
# Flat row
# ----------------------------------------------------------------------------
# Each slice and tile instance with its own parasitics, against the view
# table of the same corner
check-links-flat: $(LINK_FLAT_CORNERS:%=check-links-flat-%)

$(LINK_FLAT_CORNERS:%=check-links-flat-%): check-links-flat-%: check-links-%
	$(call run_check,row_links,row_links_flat_$*,session=flat corner=$* skew_ns=$(LINK_SKEW_NS))

# ----------------------------------------------------------------------------
# Fault run
# ----------------------------------------------------------------------------
# A neighbour skew just beyond the window of the fault corner must fail
check-faults-links:
	@mkdir -p $(LAYOUT_FAULTS)
	$(call expect_failure,row_links,links_skew,skew_late,corner=$(LINK_FAULT_CORNER) skew_ns=$(LINK_FAULT_SKEW_NS))
	@echo "faults: pass, the link check failed on a skew beyond its window"
