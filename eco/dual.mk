# ============================================================================
# dual.mk
# Two-grade slice of release 1.6
# ============================================================================

# The release 1.5 slice is closed at 7.4 ns by two stages on its routed
# database: the SRAM clock pins move ahead, then timing repair on the
# extracted wires. Its netlist before layout is that of release 1.5.

DUAL_SLICE     := $(BUILD)/pea_slice_dual
DUAL_START     := $(ROW_SLICE)/final/pea_slice
DUAL_SDC       := constraints/pea_slice_func_135.sdc
DUAL_STAGES    := clock repair

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
$(DUAL_SLICE)/synth/pea_slice.v: $(ROW_SLICE)/synth/pea_slice.v
	@rm -rf $(@D) && mkdir -p $(dir $(@D))
	@cp -r $(ROW_SLICE)/synth $(@D)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) inputs besides the scripts
define dual_stage
$(DUAL_SLICE)/$(1)/inputs.sha1: eco/dual_$(1).tcl $(FLOW_LIB) $(HOOKS) flow/pea_slice/setup.tcl $(DUAL_SDC) $(2) FORCE
	$$(call stamp,$(THREADS))

$(DUAL_SLICE)/$(1)/pea_slice.odb: $(DUAL_SLICE)/$(1)/inputs.sha1
	@echo "layout: pea_slice_dual $(1)"
	@mkdir -p $$(@D)
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(DUAL_SLICE) FLOW_START=$(DUAL_START).odb \
	 FLOW_START_SPEF=$(DUAL_START).spef FLOW_SDC=$(DUAL_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
	 FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE) $(PNR_RUN) eco/dual_$(1).tcl > $$(@D)/$(1).log 2>&1 \
	 || { tail -30 $$(@D)/$(1).log; exit 1; }
	@grep -h '^dual:' $$(@D)/$(1).log || true
	@cat $$(@D)/summary.txt

$(addprefix $(DUAL_SLICE)/$(1)/,pea_slice.def pea_slice.v pea_slice.spef): $(DUAL_SLICE)/$(1)/pea_slice.odb ;
endef

$(eval $(call dual_stage,clock,$(DUAL_START).odb $(DUAL_START).spef))
$(eval $(call dual_stage,repair,$(DUAL_SLICE)/clock/pea_slice.odb))

dual-slice: $(DUAL_SLICE)/repair/pea_slice.odb $(DUAL_SLICE)/synth/pea_slice.v

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------
$(eval $(call final_step,pea_slice,$(DUAL_SLICE),repair,$(SLICE_MACRO_LEFS),$(SLICE_MACRO_GDS)))

gds-dual: $(DUAL_SLICE)/final/pea_slice.gds $(DUAL_SLICE)/synth/pea_slice.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
DUAL_CONFIGS := pea_slice_dual pea_slice_135

# The 135 MHz configurations run the bench of the grade's patched copy
signoff-pea_slice_dual: $(ECO_BUILD)/src.sha1

signoff-pea_slice_135 signoff-pea_tile_135: $(BENCH_135_WORK)/src.sha1

$(DUAL_CONFIGS:%=signoff-%): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# The tile's run at 135 MHz stands apart from build/signoff, where the
# slices of release 1.5 look for the tile's run, which must be that of
# 125 MHz. The 135 MHz slice names it as its tile's report.
SIGNOFF_135_OUT := $(BUILD)/signoff_135

signoff-pea_tile_135:
	$(SIGNOFF) run signoff/pea_tile_135.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_135_OUT)/pea_tile_135

# The setup paths of a slice layout at 7.4 ns by class, the SRAM reads, the
# store's read into the instruction register, SRAM inputs, tile ports and
# the rest (DUAL_PATHS_FROM names the layout's build folder)
DUAL_PATHS_FROM   ?= $(DUAL_SLICE)
DUAL_PATHS_MARGIN ?= 0.1
DUAL_PATHS_SDC    ?= $(DUAL_SDC)
DUAL_PATHS_OUT    ?= $(BUILD)/grade_paths/$(notdir $(DUAL_PATHS_FROM))_$(notdir $(basename $(DUAL_PATHS_SDC)))

dual-paths:
	@mkdir -p $(DUAL_PATHS_OUT)
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(DUAL_PATHS_FROM) FLOW_START=$(DUAL_PATHS_FROM)/final/pea_slice.odb \
	 FLOW_SDC=$(DUAL_PATHS_SDC) FLOW_OUT=$(DUAL_PATHS_OUT) FLOW_MARGIN=$(DUAL_PATHS_MARGIN) \
	 $(PNR_RUN) flow/grade_paths.tcl > $(DUAL_PATHS_OUT)/paths.log 2>&1 \
	 || { tail -20 $(DUAL_PATHS_OUT)/paths.log; exit 1; }
	@head -9 $(DUAL_PATHS_OUT)/classes_slow.rpt

.PHONY: dual-slice gds-dual $(DUAL_CONFIGS:%=signoff-%) signoff-pea_tile_135 dual-paths

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The two-grade slice is handed over in a folder of its own, with the
# functional constraints of both grades. The tile is that of release 1.5,
# copied beside it with its 135 MHz constraints. The Liberty views are
# written from the 125 MHz constraints and serve both grades, since a view
# holds arcs and no period (check-dual-views compares them with views
# written from the 135 MHz constraints).
HANDOFF_DUAL       := $(BUILD)/handoff_dual
HANDOFF_DUAL_WORK  := $(HANDOFF_DUAL)/work
DUAL_SLICE_FILES    = $(call HANDOFF_FILES,pea_slice) pea_slice_func_135.sdc
DUAL_TILE_FILES     = $(call HANDOFF_FILES,pea_tile) pea_tile_func_135.sdc

$(HANDOFF_DUAL_WORK)/inputs.sha1: $(DUAL_SLICE)/final/pea_slice.gds $(TILE)/final/pea_tile.gds \
                                  $(FLOW_LIB) flow/pea_slice/setup.tcl flow/handoff.tcl flow/pin_order.tcl \
                                  flow/scale_spef.py constraints/pea_slice_func.sdc constraints/pea_slice_func_135.sdc \
                                  constraints/pea_slice_scan_shift.sdc FORCE
	$(call stamp,$(HANDOFF_CORNERS))

$(HANDOFF_DUAL)/pea_slice/pea_slice.gds: $(HANDOFF_DUAL_WORK)/inputs.sha1
	@echo "handoff: pea_slice_dual layout, netlist, parasitics and constraints"
	@mkdir -p $(@D)
	@cp $(DUAL_SLICE)/final/pea_slice.gds $(DUAL_SLICE)/final/pea_slice.v constraints/pea_slice_func.sdc \
	 constraints/pea_slice_func_135.sdc constraints/pea_slice_scan_shift.sdc $(@D)/

$(addprefix $(HANDOFF_DUAL)/pea_slice/,pea_slice.v pea_slice_func.sdc pea_slice_func_135.sdc pea_slice_scan_shift.sdc): \
    $(HANDOFF_DUAL)/pea_slice/pea_slice.gds ;

$(HANDOFF_DUAL)/pea_slice/pea_slice_%.spef: $(HANDOFF_DUAL)/pea_slice/pea_slice_%.lib ;

$(HANDOFF_DUAL)/pea_slice/pea_slice_pins.txt: $(HANDOFF_DUAL_WORK)/inputs.sha1
	@echo "handoff: pea_slice_dual pin order"
	@mkdir -p $(HANDOFF_DUAL_WORK)
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(DUAL_SLICE) FLOW_HANDOFF=$(@D) \
	 $(PNR_RUN) flow/pin_order.tcl > $(HANDOFF_DUAL_WORK)/pins.log 2>&1 \
	 || { tail -20 $(HANDOFF_DUAL_WORK)/pins.log; exit 1; }

$(HANDOFF_DUAL)/pea_slice/pea_slice.lef: $(HANDOFF_DUAL_WORK)/inputs.sha1
	@echo "handoff: pea_slice_dual abstract"
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(DUAL_SLICE) FLOW_VIEW=abstract FLOW_HANDOFF=$(@D) \
	 $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DUAL_WORK)/abstract.log 2>&1 \
	 || { tail -20 $(HANDOFF_DUAL_WORK)/abstract.log; exit 1; }

$(HANDOFF_DUAL)/pea_slice/pea_slice_%.lib: $(HANDOFF_DUAL_WORK)/inputs.sha1
	@echo "handoff: pea_slice_dual $*"
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(DUAL_SLICE) FLOW_SDC=$(pea_slice_SDC) FLOW_VIEW=$* FLOW_HANDOFF=$(@D) \
	 $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DUAL_WORK)/$*.log 2>&1 \
	 || { tail -20 $(HANDOFF_DUAL_WORK)/$*.log; exit 1; }

$(addprefix $(HANDOFF_DUAL)/pea_tile/,$(DUAL_TILE_FILES)): $(addprefix $(HANDOFF)/pea_tile/,$(call HANDOFF_FILES,pea_tile)) \
                                                           constraints/pea_tile_func_135.sdc
	@mkdir -p $(@D)
	@cp $(addprefix $(HANDOFF)/pea_tile/,$(call HANDOFF_FILES,pea_tile)) constraints/pea_tile_func_135.sdc $(@D)/

handoff-dual: $(addprefix $(HANDOFF_DUAL)/pea_slice/,$(DUAL_SLICE_FILES)) \
              $(addprefix $(HANDOFF_DUAL)/pea_tile/,$(DUAL_TILE_FILES))
	@cd $(HANDOFF_DUAL) && sha256sum $(addprefix pea_tile/,$(DUAL_TILE_FILES)) \
	 $(addprefix pea_slice/,$(DUAL_SLICE_FILES)) > SHA256SUMS
	@echo "handoff: $(HANDOFF_DUAL)/SHA256SUMS"

views-dual: handoff-dual
	@mkdir -p views/pea_slice_dual
	@cp $(addprefix $(HANDOFF_DUAL)/pea_slice/,$(call HANDOFF_TEXT,pea_slice)) views/pea_slice_dual/
	@echo "views: views/pea_slice_dual"

# Each Liberty view written again from the 135 MHz constraints must equal
# the handed-over one, past its first line. The fault run writes them from
# the scan shift constraints, whose views differ.
DUAL_VIEWS_CHECK := $(HANDOFF_DUAL_WORK)/grade_135
DUAL_VIEWS_SDC   ?= $(DUAL_SDC)

check-dual-views: handoff-dual
	@rm -rf $(DUAL_VIEWS_CHECK) && mkdir -p $(DUAL_VIEWS_CHECK)
	@for corner in $(HANDOFF_CORNERS); do \
	  FLOW_BLOCK=pea_slice FLOW_BUILD=$(DUAL_SLICE) FLOW_SDC=$(DUAL_VIEWS_SDC) FLOW_VIEW=$$corner \
	  FLOW_HANDOFF=$(DUAL_VIEWS_CHECK) $(PNR_RUN) flow/handoff.tcl > $(DUAL_VIEWS_CHECK)/$$corner.log 2>&1 \
	  || { tail -20 $(DUAL_VIEWS_CHECK)/$$corner.log; exit 1; }; \
	  if cmp -s <(tail -n +2 $(HANDOFF_DUAL)/pea_slice/pea_slice_$$corner.lib) \
	            <(tail -n +2 $(DUAL_VIEWS_CHECK)/pea_slice_$$corner.lib); then \
	    echo "dual_views: pass  $$corner view equal at 7.4 and 8 ns"; \
	  else \
	    echo "dual_views: FAIL  $$corner view differs between the grades' constraints"; status=1; \
	  fi; \
	done; exit $${status:-0}

check-faults-dual-views:
	@if $(MAKE) --no-print-directory check-dual-views DUAL_VIEWS_SDC=constraints/pea_slice_scan_shift.sdc \
	     DUAL_VIEWS_CHECK=$(HANDOFF_DUAL_WORK)/fault > $(HANDOFF_DUAL_WORK)/fault.log 2>&1; then \
	   echo "faults: FAIL  check-dual-views passed on views of the scan shift constraints"; exit 1; \
	 elif grep -q "^dual_views: FAIL" $(HANDOFF_DUAL_WORK)/fault.log; then \
	   echo "faults: pass  check-dual-views fails on views of the scan shift constraints"; \
	 else \
	   tail -5 $(HANDOFF_DUAL_WORK)/fault.log; echo "faults: FAIL  check-dual-views ended with no verdict"; exit 1; \
	 fi

.PHONY: handoff-dual views-dual check-dual-views check-faults-dual-views
.NOTPARALLEL: handoff-dual views-dual

# ----------------------------------------------------------------------------
# Own checks on the two-grade slice
# ----------------------------------------------------------------------------
# dual-TARGET runs an own check on the two-grade slice, and
# dual-grade135-TARGET runs it at 135 MHz.
DUAL_SETTINGS := SLICE_BUILD=pea_slice_dual SLICE_SRC=$(ECO_SRC) HANDOFF_SLICE=pea_slice_dual

dual-%:
	+@$(MAKE) --no-print-directory -k $(DUAL_SETTINGS) $*

frozen-pea_slice_dual: $(ECO_BUILD)/src.sha1 $(DUAL_SLICE)/final/pea_slice.gds
	$(SIGNOFF) run signoff/pea_slice_dual.toml --only lock,frozen --out $(SIGNOFF_OUT)/frozen_pea_slice_dual

.PHONY: frozen-pea_slice_dual

# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------
# The layers and via cells that differ from release 1.5, a picture of the
# changed wires over the cell outlines, and a picture of the whole layout
layer-changes-dual: $(DUAL_SLICE)/final/pea_slice.gds $(ROW_SLICE)/final/pea_slice.gds
	@mkdir -p $(BUILD)/pictures
	@klayout -zz -r checks/layer_changes.py -rd old_arg=$(ROW_SLICE)/final/pea_slice.gds \
	 -rd new_arg=$(DUAL_SLICE)/final/pea_slice.gds -rd out_arg=$(DUAL_SLICE)/final/layer_changes.rpt
	@klayout -zz -r flow/change_picture.py -rd old_arg=$(ROW_SLICE)/final/pea_slice.gds \
	 -rd new_arg=$(DUAL_SLICE)/final/pea_slice.gds -rd out_arg=$(abspath $(BUILD)/pictures/pea_slice_dual_change.png) \
	 -rd width_arg=$(PICTURE_WIDTH)
	@rm -f $(BUILD)/pictures/pea_slice_dual.png
	@PICTURE_LEFS="$(SRAM_LEFS) $(TILE)/views/pea_tile.lef" PICTURE_DEF=$(DUAL_SLICE)/final/pea_slice.def \
	 PICTURE_PNG=$(abspath $(BUILD)/pictures/pea_slice_dual.png) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	 openroad -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/pictures/pea_slice_dual.log 2>&1 \
	 || { tail -20 $(BUILD)/pictures/pea_slice_dual.log; exit 1; }
	@echo "picture: $(BUILD)/pictures/pea_slice_dual.png, $(BUILD)/pictures/pea_slice_dual_change.png"

.PHONY: layer-changes-dual

# ----------------------------------------------------------------------------
# Release 1.5 kept
# ----------------------------------------------------------------------------
# The rebuilt hand-off of release 1.5 must equal its published sums. The
# fault run changes one sum of the reference.
HANDOFF_1_5_SUMS ?= runs/handoff_1_5.sha256

check-handoff-1.5: handoff
	@if diff <(grep -v '^#' $(HANDOFF_1_5_SUMS)) $(HANDOFF)/SHA256SUMS > $(HANDOFF)/sums_1_5.diff; then \
	   echo "handoff_1_5: pass  $$(grep -vc '^#' $(HANDOFF_1_5_SUMS)) files equal the sums of release 1.5"; \
	 else \
	   cat $(HANDOFF)/sums_1_5.diff; echo "handoff_1_5: FAIL  the hand-off differs from release 1.5"; exit 1; \
	 fi

check-faults-handoff-1.5: handoff
	@mkdir -p $(HANDOFF)/faults
	@sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' $(HANDOFF_1_5_SUMS) > $(HANDOFF)/faults/sums.sha256
	@if $(MAKE) --no-print-directory check-handoff-1.5 HANDOFF_1_5_SUMS=$(HANDOFF)/faults/sums.sha256 \
	     > $(HANDOFF)/faults/sums.log 2>&1; then \
	   echo "faults: FAIL  check-handoff-1.5 passed on a changed sum"; exit 1; \
	 else \
	   echo "faults: pass  check-handoff-1.5 fails on a changed sum"; \
	 fi

.PHONY: check-handoff-1.5 check-faults-handoff-1.5
