# ============================================================================
# supply.mk
# Release 1.4 supply pins of the slice in a row
# ============================================================================

# The release 1.3 slice gets supply pins at its north and south edges, made
# in the top metals alone. Its netlist, cells and signal wires stay as they
# are, so the synthesized netlist of release 1.3 is the one of this slice.

ROW_SLICE      := $(BUILD)/pea_slice_row
ROW_START      := $(ECO_SLICE)/metal/pea_slice.odb
ROW_SUPPLY_TCL ?= eco/supply.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The whole synthesis folder is copied, since the equivalence proof reads
# its stage netlists as well.
$(ROW_SLICE)/synth/pea_slice.v: $(ECO_SLICE)/synth/pea_slice.v
	@rm -rf $(@D) && mkdir -p $(dir $(@D))
	@cp -r $(ECO_SLICE)/synth $(@D)

# ----------------------------------------------------------------------------
# Top-metal stage
# ----------------------------------------------------------------------------
ROW_SUPPLY_FILES := pea_slice.odb pea_slice.def pea_slice.v pea_slice.spef pea_slice_slow.spef \
                    pea_slice_fast.spef summary.txt supply_pins.rpt

$(ROW_SLICE)/supply/inputs.sha1: $(ROW_START) $(ROW_SUPPLY_TCL) $(FLOW_LIB) $(HOOKS) flow/pea_slice/setup.tcl \
                                 $(pea_slice_SDC) FORCE
	$(call stamp,$(THREADS))

$(ROW_SLICE)/supply/pea_slice.odb: $(ROW_SLICE)/supply/inputs.sha1
	@echo "layout: pea_slice supply pins ($(ROW_SUPPLY_TCL))"
	@mkdir -p $(@D)
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(ROW_SLICE) FLOW_START=$(ROW_START) FLOW_SDC=$(pea_slice_SDC) \
	 FLOW_HOOKS=$(FLOW_HOOKS) FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE) \
	 $(PNR_RUN) $(ROW_SUPPLY_TCL) > $(@D)/supply.log 2>&1 \
	 || { tail -30 $(@D)/supply.log; exit 1; }
	@for file in $(ROW_SUPPLY_FILES); do \
	  [ $(@D)/$$file -nt $< ] || { echo "supply: FAIL  $(@D)/$$file was not written"; exit 1; }; \
	done
	@grep '^supply:' $(@D)/supply.log
	@cat $(@D)/summary.txt

$(addprefix $(ROW_SLICE)/supply/,$(filter-out pea_slice.odb,$(ROW_SUPPLY_FILES))): $(ROW_SLICE)/supply/pea_slice.odb ;

supply-slice: $(ROW_SLICE)/supply/pea_slice.odb $(ROW_SLICE)/synth/pea_slice.v

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------
$(eval $(call final_step,pea_slice,$(ROW_SLICE),supply,$(SLICE_MACRO_LEFS),$(SLICE_MACRO_GDS)))

gds-row: $(ROW_SLICE)/final/pea_slice.gds $(ROW_SLICE)/synth/pea_slice.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-pea_slice_row: $(ECO_BUILD)/src.sha1
	$(SIGNOFF) run signoff/pea_slice_row.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pea_slice_row

frozen-pea_slice_row: $(ECO_BUILD)/src.sha1 $(ROW_SLICE)/final/pea_slice.gds $(ECO_SLICE)/final/pea_slice.gds
	$(SIGNOFF) run signoff/pea_slice_row.toml --only frozen --out $(SIGNOFF_OUT)/frozen_pea_slice_row

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# Against the release 1.2 slice, as for release 1.3
check-base-layers-row: $(ROW_SLICE)/final/pea_slice.gds $(SLICE)/final/pea_slice.gds
	@$(MAKE) --no-print-directory check-base-layers BASE_LEVEL=pea_slice BASE_REF=$(SLICE)/final/pea_slice.gds \
	 BASE_NEW=$(ROW_SLICE)/final/pea_slice.gds BASE_CHECKS=$(BUILD)/checks/base_layers_row

# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------
# The top's layers and via cells that differ from the release 1.3 slice,
# and a picture of the supply pins at the north-west corner
layer-changes-row: $(ROW_SLICE)/final/pea_slice.gds $(ECO_SLICE)/final/pea_slice.gds
	@mkdir -p $(BUILD)/pictures
	@klayout -zz -r checks/layer_changes.py -rd old_arg=$(ECO_SLICE)/final/pea_slice.gds \
	 -rd new_arg=$(ROW_SLICE)/final/pea_slice.gds -rd out_arg=$(ROW_SLICE)/final/layer_changes.rpt
	@klayout -zz -r flow/supply_picture.py -rd old_arg=$(ECO_SLICE)/final/pea_slice.gds \
	 -rd new_arg=$(ROW_SLICE)/final/pea_slice.gds -rd out_arg=$(abspath $(BUILD)/pictures/pea_slice_supply.png) \
	 -rd width_arg=$(PICTURE_WIDTH)

.PHONY: supply-slice gds-row signoff-pea_slice_row frozen-pea_slice_row check-base-layers-row layer-changes-row
