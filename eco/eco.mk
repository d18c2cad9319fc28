# ============================================================================
# eco.mk
# Release 1.3 metal-only change of the slice
# ============================================================================

# The released RTL, bench, model and cases stay as they are. Their patched
# copy is built in build/eco/src, resynthesized, and the change is laid onto
# the release 1.2 slice's routed database with spare cells alone.

ECO_DIR        ?= eco
ECO_BUILD      := $(BUILD)/eco
ECO_SRC        := $(ECO_BUILD)/src
ECO_SLICE      := $(BUILD)/pea_slice_eco
ECO_START      := $(SLICE)/eco/pea_slice.odb
ECO_METAL_TCL  ?= $(ECO_DIR)/metal.tcl

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Each part is a folder of the repository and its patch in ECO_DIR. A
# missing patch stops the copy, unless ECO_OPTIONAL names its part, which is
# then copied as released with a note.
ECO_PARTS      := rtl tb model cases
ECO_OPTIONAL   ?=
eco_folder      = $(if $(filter cases,$(1)),tests/cases,$(1))

ECO_SOURCES    := $(sort $(shell find $(foreach part,$(ECO_PARTS),$(call eco_folder,$(part))) \
                    -type f ! -path '*/__pycache__/*' ! -name '*.pyc' ! -path 'tests/cases/bench_135/*'))
ECO_PATCHES    := $(wildcard $(ECO_PARTS:%=$(ECO_DIR)/%.patch))

$(ECO_BUILD)/inputs.sha1: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_OPTIONAL))

# Patches must apply with no fuzz, because a hunk that lands at another
# place of the released files would go unnoticed.
$(ECO_BUILD)/src.sha1: $(ECO_BUILD)/inputs.sha1
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	@for part in $(ECO_PARTS); do \
	  patch_file=$(ECO_DIR)/$$part.patch; \
	  if [ ! -f $$patch_file ]; then \
	    case " $(ECO_OPTIONAL) " in \
	      *" $$part "*) echo "eco: no $$patch_file yet, $$part copied as released" ;; \
	      *) echo "eco: FAIL  $$patch_file is missing"; exit 1 ;; \
	    esac; \
	    continue; \
	  fi; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) \
	    < $$patch_file > $(ECO_BUILD)/patch_$$part.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch_$$part.log; echo "eco: FAIL  $$patch_file does not apply"; exit 1; }; \
	  echo "eco: $$patch_file applied, $$(grep -c '^patching file' $(ECO_BUILD)/patch_$$part.log) files"; \
	done
	@test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" \
	 || { echo "eco: FAIL  rejected hunks in $(ECO_SRC)"; exit 1; }
	@(cd $(ECO_SRC) && find . -type f | sort | xargs sha1sum) > $@.new && mv -f $@.new $@

# Every file of the copy is made by the copy
$(ECO_SRC)/%: $(ECO_BUILD)/src.sha1 ;

eco-src: $(ECO_BUILD)/src.sha1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The same script and settings as the released slice, on the patched RTL
ECO_SLICE_RTL  := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

$(eval $(call synth_step,pea_slice,$(ECO_SLICE),$(ECO_SLICE_RTL),pea_tile))

synth-slice-eco: $(ECO_SLICE)/synth/pea_slice.v

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------
# The stage starts from the release 1.2 slice's ECO database, and
# FLOW_NETLIST names the resynthesized netlist.
ECO_METAL_FILES := pea_slice.odb pea_slice.def pea_slice.v pea_slice.spef pea_slice_slow.spef \
                   pea_slice_fast.spef summary.txt spares_used.rpt

$(ECO_SLICE)/metal/inputs.sha1: $(ECO_START) $(ECO_METAL_TCL) $(FLOW_LIB) $(HOOKS) flow/pea_slice/setup.tcl \
                                $(pea_slice_SDC) $(ECO_BUILD)/src.sha1 $(ECO_SLICE)/synth/pea_slice.v FORCE
	$(call stamp,$(THREADS))

$(ECO_SLICE)/metal/pea_slice.odb: $(ECO_SLICE)/metal/inputs.sha1
	@echo "layout: pea_slice metal-only change ($(ECO_METAL_TCL))"
	@mkdir -p $(@D)
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(ECO_SLICE) FLOW_START=$(ECO_START) FLOW_SDC=$(pea_slice_SDC) \
	 FLOW_HOOKS=$(FLOW_HOOKS) FLOW_NETLIST=$(ECO_SLICE)/synth/pea_slice.v FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE) \
	 $(PNR_RUN) $(ECO_METAL_TCL) > $(@D)/metal.log 2>&1 \
	 || { tail -30 $(@D)/metal.log; exit 1; }
	@for file in $(ECO_METAL_FILES); do \
	  [ $(@D)/$$file -nt $< ] || { echo "eco: FAIL  $(@D)/$$file was not written"; exit 1; }; \
	done
	@cat $(@D)/summary.txt

$(addprefix $(ECO_SLICE)/metal/,$(filter-out pea_slice.odb,$(ECO_METAL_FILES))): $(ECO_SLICE)/metal/pea_slice.odb ;

$(ECO_DIR)/metal.tcl:
	@echo "eco: FAIL  $@ is missing"; exit 1

eco-slice-metal: $(ECO_SLICE)/metal/pea_slice.odb

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------
$(eval $(call final_step,pea_slice,$(ECO_SLICE),metal,$(SLICE_MACRO_LEFS),$(SLICE_MACRO_GDS)))

gds-eco: $(ECO_SLICE)/final/pea_slice.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
function-pea_slice_eco: $(ECO_BUILD)/src.sha1
	$(SIGNOFF) run signoff/pea_slice_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_pea_slice_eco

signoff-pea_slice_eco: $(ECO_BUILD)/src.sha1
	$(SIGNOFF) run signoff/pea_slice_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pea_slice_eco

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# The changed slice against the release 1.2 slice, with reports of their own
check-base-layers-eco: $(ECO_SLICE)/final/pea_slice.gds $(SLICE)/final/pea_slice.gds
	@$(MAKE) --no-print-directory check-base-layers BASE_LEVEL=pea_slice BASE_REF=$(SLICE)/final/pea_slice.gds \
	 BASE_NEW=$(ECO_SLICE)/final/pea_slice.gds BASE_CHECKS=$(BUILD)/checks/base_layers_eco

# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------
# The top's layers and via cells that differ, and a picture of the changed
# wires over the cell outlines
layer-changes-eco: $(ECO_SLICE)/final/pea_slice.gds $(SLICE)/final/pea_slice.gds
	@mkdir -p $(BUILD)/pictures
	@klayout -zz -r checks/layer_changes.py -rd old_arg=$(SLICE)/final/pea_slice.gds \
	 -rd new_arg=$(ECO_SLICE)/final/pea_slice.gds -rd out_arg=$(ECO_SLICE)/final/layer_changes.rpt
	@klayout -zz -r flow/change_picture.py -rd old_arg=$(SLICE)/final/pea_slice.gds \
	 -rd new_arg=$(ECO_SLICE)/final/pea_slice.gds -rd out_arg=$(abspath $(BUILD)/pictures/pea_slice_change.png) \
	 -rd width_arg=$(PICTURE_WIDTH)

.PHONY: eco-src synth-slice-eco eco-slice-metal gds-eco function-pea_slice_eco signoff-pea_slice_eco \
        check-base-layers-eco layer-changes-eco
