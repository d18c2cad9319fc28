# ============================================================================
# metal.mk
# Metal-only change of the slice's final database
# ============================================================================

# Read once, because the fault run names this file to make beside the
# Makefile, which may include it too.
ifndef metal_mk_read
metal_mk_read := 1

METAL_CHANGE      ?= tests/cases/metal/none.tcl
METAL_BUILD       ?= $(BUILD)/pea_slice_metal
METAL_CHECKS      ?= $(BUILD)/checks/base_layers_metal
METAL_START       := $(SLICE)/final/pea_slice.odb
METAL_START_SPEF  := $(SLICE)/final/pea_slice.spef
METAL_FAULT_CASE  ?= tests/cases/metal/resize_cell.tcl

# ----------------------------------------------------------------------------
# Metal stage
# ----------------------------------------------------------------------------
# The start files are taken as make gds left them and are never remade
# here. The stage reads the database alone, because parasitics loaded before
# the route change the router's choices for the touched nets. The start SPEF
# is stamped with it, since the two are one layout.
METAL_FILES := pea_slice.odb pea_slice.def pea_slice.v pea_slice.spef pea_slice_slow.spef \
               pea_slice_fast.spef summary.txt spares_used.rpt

$(METAL_START) $(METAL_START_SPEF):
	@echo "metal: FAIL  $@ is missing, make gds builds it"; exit 1

$(METAL_BUILD)/metal/inputs.sha1: $(METAL_START) $(METAL_START_SPEF) flow/pea_slice/metal.tcl $(METAL_CHANGE) \
                                  $(FLOW_LIB) $(HOOKS) flow/pea_slice/setup.tcl flow/pea_slice/clock_pins.tcl \
                                  $(pea_slice_SDC) $(TILE_VIEWS) FORCE
	$(call stamp,$(THREADS))

$(METAL_BUILD)/metal/pea_slice.odb: $(METAL_BUILD)/metal/inputs.sha1
	@echo "layout: pea_slice metal-only change $(METAL_CHANGE) in $(METAL_BUILD)"
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(METAL_BUILD) FLOW_START=$(METAL_START) \
	 FLOW_CHANGE=$(METAL_CHANGE) FLOW_TILE_VIEWS=$(TILE)/views FLOW_SDC=$(pea_slice_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
	 $(PNR_RUN) flow/pea_slice/metal.tcl > $(@D)/metal.log 2>&1 \
	 || { tail -30 $(@D)/metal.log; exit 1; }
	@for file in $(METAL_FILES); do \
	  [ $(@D)/$$file -nt $< ] || { echo "metal: FAIL  $(@D)/$$file was not written"; exit 1; }; \
	done
	@cat $(@D)/summary.txt

$(addprefix $(METAL_BUILD)/metal/,$(filter-out pea_slice.odb,$(METAL_FILES))): $(METAL_BUILD)/metal/pea_slice.odb ;

$(eval $(call final_step,pea_slice,$(METAL_BUILD),metal,$(SLICE_MACRO_LEFS),$(SLICE_MACRO_GDS)))

metal-slice: $(METAL_BUILD)/final/pea_slice.gds

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# The changed slice against the slice it was laid onto
check-base-layers-metal: $(METAL_BUILD)/final/pea_slice.gds
	@$(MAKE) --no-print-directory check-base-layers BASE_LEVEL=pea_slice BASE_REF=$(SLICE)/final/pea_slice.gds \
	 BASE_NEW=$(METAL_BUILD)/final/pea_slice.gds BASE_CHECKS=$(METAL_CHECKS)

# A change that resizes one logic cell runs through the whole procedure into
# a build of its own, and the check must fail on that cell.
METAL_FAULT_LOG := $(METAL_CHECKS)/fault.log

check-faults-metal:
	@mkdir -p $(METAL_CHECKS)
	@if $(MAKE) --no-print-directory -f Makefile -f flow/metal.mk check-base-layers-metal \
	     METAL_CHANGE=$(METAL_FAULT_CASE) METAL_BUILD=$(METAL_BUILD)/fault METAL_CHECKS=$(METAL_CHECKS)/fault \
	     > $(METAL_FAULT_LOG) 2>&1; then \
	   echo "faults: FAIL  check-base-layers-metal passed on $(METAL_FAULT_CASE)"; exit 1; \
	 elif grep -qE "^base_layers: FAIL  pea_slice, .* differences" $(METAL_FAULT_LOG) \
	      && grep -qE "^base_layers: placement (removed|added) " $(METAL_FAULT_LOG); then \
	   grep -h -E "^metal: .*(resized|WARNING)|^base_layers: (placement|FAIL)" $(METAL_BUILD)/fault/metal/metal.log \
	     $(METAL_FAULT_LOG); \
	   echo "faults: pass  check-base-layers-metal fails on $(METAL_FAULT_CASE)"; \
	 else \
	   tail -10 $(METAL_FAULT_LOG); \
	   echo "faults: FAIL  check-base-layers-metal stopped without a changed placement"; exit 1; \
	 fi

.PHONY: metal-slice check-base-layers-metal check-faults-metal

endif
