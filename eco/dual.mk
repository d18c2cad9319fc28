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

$(DUAL_CONFIGS:%=signoff-%): signoff-%: $(ECO_BUILD)/src.sha1
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

signoff-pea_tile_135:
	$(SIGNOFF) run signoff/pea_tile_135.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pea_tile_135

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
