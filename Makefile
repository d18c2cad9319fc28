# ============================================================================
# Makefile
# Synthesis, layout, testbench and model targets
# ============================================================================

include tools/flow.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
# Every target is kept and none is intermediate. (.SECONDARY: with no
# prerequisites made every target secondary, and make then built a missing
# pattern target, such as signoff-pea_tile, only after the other
# prerequisites of the rule that named it.)
.NOTINTERMEDIATE:

BUILD        := build

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_DIR  ?= /opt/signoff
export PLATFORM_DIR SRAM_DIR

KIT_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KIT_MAP      := $(PLATFORM_DIR)/sg13g2.map
CELL_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW    := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LEFS    := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SRAM_GDS     := $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
TILE_RTL     := rtl/pea_pkg.sv rtl/lib/pea_clkgate.sv $(sort $(wildcard rtl/tile/*.sv))
SLICE_RTL    := rtl/pea_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
                rtl/pea_slice.sv rtl/tile/pea_tile.sv
pea_tile_SDC  := constraints/pea_tile_func.sdc
pea_slice_SDC := constraints/pea_slice_func.sdc

# Speed grades. GRADE=135 names the 135 MHz constraints to the own checks,
# whose reports then go to folders of their own.
GRADE              ?= 125
GRADE_SUFFIX       := $(if $(filter 135,$(GRADE)),_135)
GRADE_PERIOD       := $(if $(GRADE_SUFFIX),7.4,8.0)
pea_tile_GRADE_SDC  := constraints/pea_tile_func$(GRADE_SUFFIX).sdc
pea_slice_GRADE_SDC := constraints/pea_slice_func$(GRADE_SUFFIX).sdc
ifeq ($(filter 125 135,$(GRADE)),)
$(error GRADE is $(GRADE), and only 125 and 135 exist)
endif

TILE          := $(BUILD)/pea_tile
SLICE         := $(BUILD)/pea_slice
TILE_VIEWS    := $(TILE)/views/pea_tile.lef $(foreach corner,slow typ fast,$(TILE)/views/pea_tile_$(corner).lib)

# The slice is laid out around the tile views of this stage, and each level
# is handed over from its last stage
TILE_VIEW_STAGE ?= eco
FINAL_STAGE     ?= eco

FLOW_LIB     := $(sort $(wildcard flow/lib/*.tcl))
HOOKS        := $(sort $(wildcard $(FLOW_HOOKS)/*.tcl))

.PHONY: all synth-tile synth-slice floorplan-tile floorplan-slice place-tile place-slice \
        cts-tile cts-slice route-tile route-slice eco-tile eco-slice views-tile gds \
        check-floorplan picture cases bench model-check clean-tile clean-slice FORCE

all: place-tile place-slice

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sha1 of a step's inputs and settings, and is rewritten
# only when that changes, so a step is redone on content and never on dates.
# Its scratch copy has the shell's process number, because steps that run
# side by side may renew the same stamp.
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha1sum > $@.$$$$.new; \
	 if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) block, $(2) build folder, $(3) sources, $(4) black boxes
define synth_step
$(2)/synth/inputs.sha1: $(3) $($(1)_SDC) $(SYNTH_SCRIPT) FORCE
	$$(call stamp,$(4) $(THREADS))

$(2)/synth/$(1).v: $(2)/synth/inputs.sha1
	@echo "synthesis: $(1) in $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2)/synth SYNTH_SOURCES="$(3)" SYNTH_BLACKBOXES="$(4)" \
	 SYNTH_LIBS="$(CELL_SLOW) $(SRAM_SLOW)" SYNTH_LEFS="$(KIT_LEFS)" \
	 SYNTH_SDC=$($(1)_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS) \
	 $(SYNTH_RUN) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
	@cat $(2)/synth/results.txt
endef

$(eval $(call synth_step,pea_tile,$(TILE),$(TILE_RTL),))
$(eval $(call synth_step,pea_slice,$(SLICE),$(SLICE_RTL),pea_tile))

synth-tile:  $(TILE)/synth/pea_tile.v
synth-slice: $(SLICE)/synth/pea_slice.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(1) block, $(2) stage script
define run_layout
	@echo "layout: $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/$(2)
	@FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$($(1)_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
	 FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE) \
	 $(PNR_RUN) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	 || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	@if [ -f $(BUILD)/$(1)/$(2)/summary.txt ]; then cat $(BUILD)/$(1)/$(2)/summary.txt; fi
endef

# $(1) block, $(2) stage, $(3) inputs besides the scripts
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha1: $(FLOW_LIB) $(HOOKS) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(3) FORCE
	$$(call stamp,$(THREADS))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha1
	$$(call run_layout,$(1),$(2))
endef

$(eval $(call layout_stage,pea_tile,floorplan,$(TILE)/synth/pea_tile.v $(pea_tile_SDC)))
$(eval $(call layout_stage,pea_tile,pdn,$(TILE)/floorplan/pea_tile.odb))
$(eval $(call layout_stage,pea_tile,place,$(TILE)/pdn/pea_tile.odb))
$(eval $(call layout_stage,pea_tile,clock,$(TILE)/place/pea_tile.odb))
$(eval $(call layout_stage,pea_tile,route,$(TILE)/clock/pea_tile.odb))
$(eval $(call layout_stage,pea_tile,eco,$(TILE)/route/pea_tile.odb))

$(eval $(call layout_stage,pea_slice,floorplan,$(SLICE)/synth/pea_slice.v $(pea_slice_SDC) $(TILE_VIEWS)))
$(eval $(call layout_stage,pea_slice,pdn,$(SLICE)/floorplan/pea_slice.odb))
$(eval $(call layout_stage,pea_slice,place,$(SLICE)/pdn/pea_slice.odb))
$(eval $(call layout_stage,pea_slice,clock,$(SLICE)/place/pea_slice.odb))
$(eval $(call layout_stage,pea_slice,route,$(SLICE)/clock/pea_slice.odb))
$(eval $(call layout_stage,pea_slice,eco,$(SLICE)/route/pea_slice.odb))

floorplan-tile:  $(TILE)/floorplan/pea_tile.odb
place-tile:      $(TILE)/place/pea_tile.odb
cts-tile:        $(TILE)/clock/pea_tile.odb
route-tile:      $(TILE)/route/pea_tile.odb
eco-tile:        $(TILE)/eco/pea_tile.odb
floorplan-slice: $(SLICE)/floorplan/pea_slice.odb
place-slice:     $(SLICE)/place/pea_slice.odb
cts-slice:       $(SLICE)/clock/pea_slice.odb
route-slice:     $(SLICE)/route/pea_slice.odb
eco-slice:       $(SLICE)/eco/pea_slice.odb

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, since a
# session with several corners gives the fast view the slow clock-to-output.
$(TILE)/views/inputs.sha1: $(FLOW_LIB) flow/scale_spef.py flow/pea_tile/setup.tcl flow/pea_tile/views.tcl \
                           $(TILE)/$(TILE_VIEW_STAGE)/pea_tile.odb FORCE
	$(call stamp,$(TILE_VIEW_STAGE))

$(TILE)/views/pea_tile_%.lib: $(TILE)/views/inputs.sha1
	@echo "views: pea_tile $*"
	@FLOW_BLOCK=pea_tile FLOW_BUILD=$(TILE) FLOW_SDC=$(pea_tile_SDC) FLOW_CORNER=$* \
	 FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE) \
	 $(PNR_RUN) flow/pea_tile/views.tcl > $(TILE)/views/views_$*.log 2>&1 \
	 || { tail -30 $(TILE)/views/views_$*.log; exit 1; }

$(TILE)/views/pea_tile.lef: $(TILE)/views/pea_tile_slow.lib

views-tile: $(TILE_VIEWS)

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------
# The database, netlist and parasitics of the last stage, and the GDS merged
# from the routed DEF and the cell and macro layouts
# $(1) block, $(2) build folder, $(3) last stage, $(4) macro LEFs, $(5) macro
# layouts
define final_step
$(2)/final/inputs.sha1: $(2)/$(3)/$(1).odb flow/gds.py $(4) $(5) FORCE
	$$(call stamp,$(3))

$(2)/final/$(1).gds: $(2)/final/inputs.sha1
	@echo "gds: $(1) from $(2)/$(3)"
	@for ext in odb def v spef; do cp $(2)/$(3)/$(1).$$$$ext $(2)/final/; done
	@klayout -zz -r flow/gds.py -rd name_arg=$(1) -rd map_arg=$(KIT_MAP) \
	 -rd lefs_arg="$(KIT_LEFS) $(4)" -rd gds_arg="$(KIT_GDS) $(5)" \
	 -rd def_arg=$(2)/final/$(1).def -rd out_arg=$$@ > $(2)/final/gds.log 2>&1 \
	 || { tail -20 $(2)/final/gds.log; exit 1; }
endef

SLICE_MACRO_LEFS := $(SRAM_LEFS) $(TILE)/views/pea_tile.lef
SLICE_MACRO_GDS  := $(SRAM_GDS) $(TILE)/final/pea_tile.gds

$(eval $(call final_step,pea_tile,$(TILE),$(FINAL_STAGE),,))
$(eval $(call final_step,pea_slice,$(SLICE),$(FINAL_STAGE),$(SLICE_MACRO_LEFS),$(SLICE_MACRO_GDS)))

gds: $(TILE)/final/pea_tile.gds $(SLICE)/final/pea_slice.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract LEF, netlist, SPEF, Liberty at each corner, the constraints
# of both modes and the pin order of each level, from its final files. The
# slice is timed flat, so its views need the tile's final files as well.
HANDOFF          := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_LEVELS   := pea_tile pea_slice
HANDOFF_CORNERS  := slow typ fast
HANDOFF_TEXT      = $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) $(1)_pins.txt
HANDOFF_FILES     = $(1).gds $(1).v $(HANDOFF_CORNERS:%=$(1)_%.spef) $(1)_func.sdc $(1)_scan_shift.sdc $(HANDOFF_TEXT)
pea_tile_PARTS   :=
pea_slice_PARTS  := pea_tile

# Release 1.4 hands over the slice with its supply pins at the north and
# south edges, and the tile as released. HANDOFF_SLICE=pea_slice_eco gives
# the release 1.3 slice and HANDOFF_SLICE=pea_slice that of release 1.2.
HANDOFF_SLICE    ?= pea_slice_row
pea_tile_FROM    := $(TILE)
pea_slice_FROM   := $(BUILD)/$(HANDOFF_SLICE)

# $(1) level
define handoff_level
$(HANDOFF_WORK)/$(1)/inputs.sha1: $($(1)_FROM)/final/$(1).gds \
                                  $(foreach part,$($(1)_PARTS),$(BUILD)/$(part)/final/$(part).gds) \
                                  $(FLOW_LIB) flow/$(1)/setup.tcl flow/handoff.tcl flow/pin_order.tcl flow/scale_spef.py \
                                  constraints/$(1)_func.sdc constraints/$(1)_scan_shift.sdc FORCE
	$$(call stamp,$(HANDOFF_CORNERS))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/inputs.sha1
	@echo "handoff: $(1) layout, netlist, parasitics and constraints"
	@mkdir -p $$(@D)
	@cp $($(1)_FROM)/final/$(1).gds $($(1)_FROM)/final/$(1).v constraints/$(1)_func.sdc \
	 constraints/$(1)_scan_shift.sdc $$(@D)/

$(addprefix $(HANDOFF)/$(1)/,$(1).v $(1)_func.sdc $(1)_scan_shift.sdc): $(HANDOFF)/$(1)/$(1).gds ;

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/$(1)_%.lib ;

$(HANDOFF)/$(1)/$(1)_pins.txt: $(HANDOFF_WORK)/$(1)/inputs.sha1
	@echo "handoff: $(1) pin order"
	@FLOW_BLOCK=$(1) FLOW_BUILD=$($(1)_FROM) FLOW_HANDOFF=$$(@D) \
	 $(PNR_RUN) flow/pin_order.tcl > $(HANDOFF_WORK)/$(1)/pins.log 2>&1 \
	 || { tail -20 $(HANDOFF_WORK)/$(1)/pins.log; exit 1; }

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/inputs.sha1
	@echo "handoff: $(1) abstract"
	@FLOW_BLOCK=$(1) FLOW_BUILD=$($(1)_FROM) FLOW_VIEW=abstract FLOW_HANDOFF=$$(@D) \
	 $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 \
	 || { tail -20 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1)/inputs.sha1
	@echo "handoff: $(1) $$*"
	@FLOW_BLOCK=$(1) FLOW_BUILD=$($(1)_FROM) FLOW_SDC=$($(1)_SDC) FLOW_VIEW=$$* FLOW_HANDOFF=$$(@D) \
	 $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$$*.log 2>&1 \
	 || { tail -20 $(HANDOFF_WORK)/$(1)/$$*.log; exit 1; }

handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(call HANDOFF_FILES,$(1)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff-sums: $(HANDOFF_LEVELS:%=handoff-%)
	@cd $(HANDOFF) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call HANDOFF_FILES,$(level)))) > SHA256SUMS
	@echo "handoff: $(HANDOFF)/SHA256SUMS"

# The text views that the chip team reads first are committed, and sign-off
# holds them equal to a fresh hand-off.
views: handoff
	@for level in $(HANDOFF_LEVELS); do mkdir -p views/$$level; done
	@$(foreach level,$(HANDOFF_LEVELS),cp $(addprefix $(HANDOFF)/$(level)/,$(call HANDOFF_TEXT,$(level))) views/$(level)/;)
	@echo "views: $(foreach level,$(HANDOFF_LEVELS),views/$(level))"

.PHONY: handoff-sums views $(HANDOFF_LEVELS:%=handoff-%)
.NOTPARALLEL: handoff-sums $(HANDOFF_LEVELS:%=handoff-%)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
# CHECK_ARGS passes settings to the check, such as a wrong target to see it fail
check-floorplan: $(TILE)/place/pea_tile.odb
	@FLOW_BLOCK=pea_tile FLOW_BUILD=$(TILE) FLOW_SDC=$(pea_tile_SDC) FLOW_STAGE=place \
	 FLOW_CHECK_ARGS="$(CHECK_ARGS)" $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | grep "^check"
	@if [ -f $(SLICE)/place/pea_slice.odb ]; then \
	 FLOW_BLOCK=pea_slice FLOW_BUILD=$(SLICE) FLOW_SDC=$(pea_slice_SDC) FLOW_STAGE=place \
	 FLOW_CHECK_ARGS="$(CHECK_ARGS)" $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | grep "^check"; fi

PICTURE_STAGE ?= place
PICTURE_WIDTH ?= 2400

$(BUILD)/pictures/%.png: FORCE
	@mkdir -p $(@D)
	@block=$(firstword $(subst -, ,$*)); stage=$(lastword $(subst -, ,$*)); \
	 lefs="$(SRAM_LEFS)"; if [ $$block = pea_slice ]; then lefs="$$lefs $(TILE)/views/pea_tile.lef"; fi; \
	 rm -f $@; PICTURE_LEFS="$$lefs" PICTURE_DEF=$(BUILD)/$$block/$$stage/$$block.def PICTURE_PNG=$(abspath $@) \
	 PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	 openroad -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/pictures/$*.log 2>&1 \
	 || { tail -20 $(BUILD)/pictures/$*.log; exit 1; }
	@test -s $@ || { tail -5 $(@D)/$*.log; echo "picture: $@ was not written"; exit 1; }
	@echo "picture: $@"

picture: $(BUILD)/pictures/pea_tile-$(PICTURE_STAGE).png
	@if [ -f $(SLICE)/$(PICTURE_STAGE)/pea_slice.def ]; then \
	 $(MAKE) --no-print-directory $(BUILD)/pictures/pea_slice-$(PICTURE_STAGE).png; fi

# ----------------------------------------------------------------------------
# Constraints of the 135 MHz grade
# ----------------------------------------------------------------------------
# Generated from the 125 MHz files, which stay as handed off
GRADE_LEVELS := pea_tile pea_slice

grade-sdc:
	@$(foreach level,$(GRADE_LEVELS),python3 flow/grade_sdc.py $(level) 7.4 constraints/$(level)_func_135.sdc;)

check-grade-sdc:
	@$(foreach level,$(GRADE_LEVELS),python3 flow/grade_sdc.py $(level) 7.4 constraints/$(level)_func_135.sdc --check;)

.PHONY: grade-sdc check-grade-sdc

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------
cases:
	python3 model/gen_cases.py

model-check:
	python3 -m unittest discover -s model -p 'test_*.py'

# Kit models and the bench period, for the own checks' simulations
DESIGN_JSON  ?= design.json
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS   := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every sign-off run gets a folder of its own, because a run empties it
SIGNOFF       := signoff
SIGNOFF_OUT   := $(BUILD)/signoff
LEVELS        := pea_tile pea_slice

bench:
	$(SIGNOFF) run signoff/pea_slice.toml --only bench --out $(SIGNOFF_OUT)/bench

$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_$*

$(LEVELS:%=early-%): early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place/$*.def --out $(SIGNOFF_OUT)/early_$*

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, after a change that moves
# the figures
SIGNOFF_FLAGS ?=

$(LEVELS:%=signoff-%): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# ----------------------------------------------------------------------------
# Metal-only change of release 1.3
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Supply pins of release 1.4
# ----------------------------------------------------------------------------
include eco/supply.mk

# ----------------------------------------------------------------------------
# Two-grade slice of release 1.6
# ----------------------------------------------------------------------------
include eco/bench_135.mk
include eco/dual.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The slice build folder and source root that the own checks read, by
# default the released slice and the repository. SLICE_BUILD=pea_slice_eco
# with SLICE_SRC=build/eco/src takes the changed slice, whose reports and
# work then go to folders of their own, named with CHECK_SUFFIX.
SLICE_BUILD  ?= pea_slice
SLICE_SRC    ?=
CHECK_SUFFIX := $(if $(filter-out pea_slice,$(SLICE_BUILD)),_$(SLICE_BUILD))
slice_source  = $(if $(SLICE_SRC),$(addprefix $(SLICE_SRC)/,$(1)),$(1))
slice_build   = $(if $(filter pea_slice,$(1)),$(SLICE_BUILD),$(1))

include checks/checks.mk
include checks/clock_faults.mk
include checks/test_power.mk
include checks/base_layers.mk
include checks/current.mk
include checks/row.mk
include checks/arrangement.mk

$(LEVELS:%=ci-gate-%): ci-gate-%:
	@FLOW_BLOCK=$* FLOW_BUILD=$(BUILD)/$* FLOW_SDC=$($*_SDC) FLOW_STAGE=$(FINAL_STAGE) \
	 $(PNR_RUN) flow/ci_gate.tcl 2>&1 | grep "^ci:"; exit $${PIPESTATUS[0]}

EQUIV_SLICE_ARGS = $(if $(CHECK_SUFFIX),--synth $(BUILD)/$(SLICE_BUILD)/synth \
                   --netlist $(BUILD)/$(SLICE_BUILD)/final/pea_slice.v --work $(BUILD)/equiv/$(SLICE_BUILD)) \
                   $(if $(SLICE_SRC),--rtl $(SLICE_SRC))

equiv:
	bash tools/equiv.sh pea_tile
	bash tools/equiv.sh $(strip $(EQUIV_SLICE_ARGS)) pea_slice

xcheck:
	XCHECK_SOURCES=$(SLICE_SRC) XCHECK_OUT=$(BUILD)/xcheck$(CHECK_SUFFIX) bash tools/xcheck.sh

# ----------------------------------------------------------------------------
# Continuous integration, hand-off and full sign-off
# ----------------------------------------------------------------------------
# Each of these targets runs its steps in the order below, each in a make
# call of its own, goes on past a failed check and ends with a summary of
# every step (checks/steps.sh; logs and summary in build/steps/TARGET). A
# failed build step stops the steps after it. The target fails for a
# failure that signoff/pending does not list; STEPS_PENDING names the row
# that lists a step's failure. Sign-off judges the slice of release 1.4,
# with the metal-only change of release 1.3 and the supply pins, and its own
# checks read that slice and the patched sources. The release 1.2 and 1.3
# slices keep make signoff-pea_slice and signoff-pea_slice_eco.
CI_STEPS      := model-check check-grade-sdc gds $(LEVELS:%=ci-gate-%) check-spares $(LEVELS:%=early-%) \
                 check-floorplan equiv xcheck $(LEVELS:%=function-%) eco-slice-metal check-base-layers-eco \
                 function-pea_slice_eco supply-slice frozen-pea_slice_row check-base-layers-row check-links \
                 check-folds check-faults-links check-faults-folds gds-dual frozen-pea_slice_dual \
                 bench-pea_tile_135 bench-pea_slice_135 check-faults-bench-135 dual-check-arrangements \
                 dual-grade135-check-arrangements
HANDOFF_STEPS := gds $(HANDOFF_LEVELS:%=handoff-%) handoff-sums

# The two-grade slice: its build and hand-off, then the sign-off of every
# configuration, the tiles first because the slices' LVS needs a tile that
# is signed off, and the own checks of release 1.5 and of the two-grade
# slice at each grade. Steps joined by '+' run side by side.
DUAL_BUILD    := gds-dual handoff-dual eco-src-135
SIGNOFF_RUNS  := signoff-pea_tile+signoff-pea_tile_135 signoff-pea_slice_row+signoff-pea_slice_dual+signoff-pea_slice_135
DUAL_CHECKS   := check-grade-sdc check-dual-views check-faults-dual-views check-faults-bench-135 \
                 dual-check-exit+dual-grade135-check-model dual-check-faults-clock-gates dual-check-hold-count \
                 dual-check-spares dual-check-test-power+dual-grade135-check-test-power dual-xcheck dual-equiv \
                 dual-check-model-slice dual-grade135-check-model-slice dual-check-links+dual-grade135-check-links \
                 dual-check-folds dual-grade135-check-folds dual-check-links-flat+dual-grade135-check-links-flat \
                 dual-check-faults-links dual-grade135-check-faults-links dual-check-faults-folds \
                 dual-grade135-check-faults-folds dual-check-current+dual-grade135-check-current \
                 dual-check-faults-current dual-grade135-check-faults-current \
                 dual-check-faults-clocks+dual-grade135-check-faults-clocks \
                 dual-check-arrangements+dual-grade135-check-arrangements
SIGNOFF_STEPS := gds eco-slice-metal gds-eco supply-slice gds-row handoff $(DUAL_BUILD) $(SIGNOFF_RUNS) \
                 check-exit check-spares checks check-test-power xcheck equiv check-model-slice \
                 check-base-layers-row check-links check-folds check-links-flat check-faults-links check-faults-folds \
                 check-current check-faults-current check-handoff-1.5 check-faults-handoff-1.5 $(DUAL_CHECKS)
SIGNOFF_SLICE := SLICE_BUILD=pea_slice_row SLICE_SRC=$(ECO_SRC)
STEPS_BUILD   := gds eco-slice-metal gds-eco supply-slice gds-row handoff $(HANDOFF_LEVELS:%=handoff-%) $(DUAL_BUILD)
STEPS_PENDING := check-model-slice=slice_views_vs_flat dual-check-model-slice=slice_views_vs_flat \
                 dual-grade135-check-model-slice=slice_views_vs_flat

# $(1) target, $(2) steps, $(3) settings for every step
define run_steps
	+@MAKE="$(MAKE)" $(3) STEPS_DIR=$(BUILD)/steps/$(1) STEPS_BUILD="$(STEPS_BUILD)" \
	 STEPS_PENDING="$(STEPS_PENDING)" bash checks/steps.sh $(1) $(2)
endef

ci:
	$(call run_steps,ci,$(CI_STEPS))

handoff:
	$(call run_steps,handoff,$(HANDOFF_STEPS))

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS),$(SIGNOFF_SLICE))

.PHONY: bench ci equiv xcheck signoff handoff $(LEVELS:%=signoff-%) $(LEVELS:%=function-%) \
        $(LEVELS:%=early-%) $(LEVELS:%=ci-gate-%)

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
clean-tile:
	rm -rf $(TILE)

clean-slice:
	rm -rf $(SLICE)

FORCE:
