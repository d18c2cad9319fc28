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
# The slice is synthesized and laid out against the 135 MHz constraints,
# since one layout serves both grades.
pea_tile_SDC  := constraints/pea_tile_func.sdc
pea_slice_SDC := constraints/pea_slice_func_135.sdc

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
        check-floorplan check-faults-floorplan picture cases bench model-check clean-tile clean-slice FORCE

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
$(eval $(call layout_stage,pea_slice,clock,$(SLICE)/place/pea_slice.odb flow/pea_slice/clock_pins.tcl))
$(eval $(call layout_stage,pea_slice,route,$(SLICE)/clock/pea_slice.odb flow/pea_slice/clock_pins.tcl))
$(eval $(call layout_stage,pea_slice,eco,$(SLICE)/route/pea_slice.odb flow/pea_slice/clock_pins.tcl))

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
# of both modes (the functional ones at both grades), each with a copy whose
# port reference is resolved on the final database (flow/resolved_sdc.mk),
# and the pin order of each level, from its final files. The
# slice is timed flat, so its views need the tile's final files as well.
HANDOFF          := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_LEVELS   := pea_tile pea_slice
HANDOFF_CORNERS  := slow typ fast
HANDOFF_TEXT      = $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) $(1)_pins.txt
HANDOFF_FILES     = $(1).gds $(1).v $(HANDOFF_CORNERS:%=$(1)_%.spef) $(HANDOFF_SDC:%=$(1)_%.sdc) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC:%=$(1)_%_resolved_$(corner).sdc)) $(HANDOFF_TEXT)
HANDOFF_SDC      := func func_135 scan_shift
pea_tile_PARTS   :=
pea_slice_PARTS  := pea_tile
pea_tile_FROM    := $(TILE)
pea_slice_FROM   := $(SLICE)

# $(1) level
define handoff_level
$(HANDOFF_WORK)/$(1)/inputs.sha1: $($(1)_FROM)/final/$(1).gds \
                                  $(foreach part,$($(1)_PARTS),$(BUILD)/$(part)/final/$(part).gds) \
                                  $(FLOW_LIB) flow/$(1)/setup.tcl flow/handoff.tcl flow/pin_order.tcl flow/scale_spef.py \
                                  $(HANDOFF_SDC:%=constraints/$(1)_%.sdc) FORCE
	$$(call stamp,$(HANDOFF_CORNERS))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/inputs.sha1
	@echo "handoff: $(1) layout, netlist, parasitics and constraints"
	@mkdir -p $$(@D)
	@cp $($(1)_FROM)/final/$(1).gds $($(1)_FROM)/final/$(1).v $(HANDOFF_SDC:%=constraints/$(1)_%.sdc) $$(@D)/

$(addprefix $(HANDOFF)/$(1)/,$(1).v $(HANDOFF_SDC:%=$(1)_%.sdc)): $(HANDOFF)/$(1)/$(1).gds ;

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
	@FLOW_BLOCK=$(1) FLOW_BUILD=$($(1)_FROM) FLOW_SDC=constraints/$(1)_func.sdc FLOW_VIEW=$$* FLOW_HANDOFF=$$(@D) \
	 $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$$*.log 2>&1 \
	 || { tail -20 $(HANDOFF_WORK)/$(1)/$$*.log; exit 1; }

handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(call HANDOFF_FILES,$(1)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The slice abstract and pin order alone, for the abstract check in CI
abstract-views: $(addprefix $(HANDOFF)/pea_slice/,pea_slice.lef pea_slice_pins.txt)

handoff-sums: $(HANDOFF_LEVELS:%=handoff-%)
	@cd $(HANDOFF) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call HANDOFF_FILES,$(level)))) > SHA256SUMS
	@echo "handoff: $(HANDOFF)/SHA256SUMS"

# The text views that the chip team reads first are committed, and sign-off
# holds them equal to a fresh hand-off.
views: handoff
	@for level in $(HANDOFF_LEVELS); do mkdir -p views/$$level; done
	@$(foreach level,$(HANDOFF_LEVELS),cp $(addprefix $(HANDOFF)/$(level)/,$(call HANDOFF_TEXT,$(level))) views/$(level)/;)
	@echo "views: $(foreach level,$(HANDOFF_LEVELS),views/$(level))"

.PHONY: handoff-sums views abstract-views $(HANDOFF_LEVELS:%=handoff-%)
.NOTPARALLEL: handoff-sums $(HANDOFF_LEVELS:%=handoff-%)

# One set of Liberty views serves both grades, since a view holds arcs and
# no period. Each slice view written again from the 135 MHz constraints must
# equal the handed-over one past its first line, its numbers within 0.0001
# (the slow view of layout N14 differed in one entry by 0.00001). The fault run writes them
# from the scan shift constraints, whose views differ.
GRADE_VIEWS_CHECK := $(HANDOFF_WORK)/grade_135
GRADE_VIEWS_SDC   ?= constraints/pea_slice_func_135.sdc

check-grade-views: handoff-pea_slice
	@rm -rf $(GRADE_VIEWS_CHECK) && mkdir -p $(GRADE_VIEWS_CHECK)
	@for corner in $(HANDOFF_CORNERS); do \
	  FLOW_BLOCK=pea_slice FLOW_BUILD=$(SLICE) FLOW_SDC=$(GRADE_VIEWS_SDC) FLOW_VIEW=$$corner \
	  FLOW_HANDOFF=$(GRADE_VIEWS_CHECK) $(PNR_RUN) flow/handoff.tcl > $(GRADE_VIEWS_CHECK)/$$corner.log 2>&1 \
	  || { tail -20 $(GRADE_VIEWS_CHECK)/$$corner.log; exit 1; }; \
	  if python3 checks/liberty_equal.py $(HANDOFF)/pea_slice/pea_slice_$$corner.lib \
	       $(GRADE_VIEWS_CHECK)/pea_slice_$$corner.lib > $(GRADE_VIEWS_CHECK)/$$corner.cmp; then \
	    echo "grade_views: pass  $$corner view equal at 7.4 and 8 ns, $$(cut -d' ' -f4- $(GRADE_VIEWS_CHECK)/$$corner.cmp)"; \
	  else \
	    cat $(GRADE_VIEWS_CHECK)/$$corner.cmp; \
	    echo "grade_views: FAIL  $$corner view differs between the grades' constraints"; status=1; \
	  fi; \
	done; exit $${status:-0}

check-faults-grade-views:
	@if $(MAKE) --no-print-directory check-grade-views GRADE_VIEWS_SDC=constraints/pea_slice_scan_shift.sdc \
	     GRADE_VIEWS_CHECK=$(HANDOFF_WORK)/grade_fault > $(HANDOFF_WORK)/grade_fault.log 2>&1; then \
	   echo "faults: FAIL  check-grade-views passed on views of the scan shift constraints"; exit 1; \
	 elif grep -q "^grade_views: FAIL" $(HANDOFF_WORK)/grade_fault.log; then \
	   echo "faults: pass  check-grade-views fails on views of the scan shift constraints"; \
	 else \
	   tail -5 $(HANDOFF_WORK)/grade_fault.log; echo "faults: FAIL  check-grade-views ended with no verdict"; exit 1; \
	 fi

.PHONY: check-grade-views check-faults-grade-views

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

# Fault run: a copy of the placed slice with one VDD pin 10 um off its edge.
# The check must fail supply_pin_edges on it, and no other item.
FLOORPLAN_FAULT := $(BUILD)/floorplan_fault

check-faults-floorplan: $(SLICE)/place/pea_slice.odb
	@rm -rf $(FLOORPLAN_FAULT) && mkdir -p $(FLOORPLAN_FAULT)/place
	@FAULT_IN=$(SLICE)/place/pea_slice.odb FAULT_OUT=$(FLOORPLAN_FAULT)/place/pea_slice.odb \
	 $(PNR_RUN) flow/floorplan_fault.tcl > $(FLOORPLAN_FAULT)/fault.log 2>&1 \
	 || { tail -5 $(FLOORPLAN_FAULT)/fault.log; exit 1; }
	@status=0; FLOW_BLOCK=pea_slice FLOW_BUILD=$(FLOORPLAN_FAULT) FLOW_SDC=$(pea_slice_SDC) FLOW_STAGE=place \
	 $(PNR_RUN) flow/check_floorplan.tcl > $(FLOORPLAN_FAULT)/check.log 2>&1 || status=$$?; \
	 failed=$$(grep -c "^check: FAIL  " $(FLOORPLAN_FAULT)/check.log || true); \
	 if [ $$status != 0 ] && [ "$$failed" = 1 ] && grep -q "^check: FAIL  supply_pin_edges" $(FLOORPLAN_FAULT)/check.log; then \
	   echo "faults: pass  check-floorplan fails supply_pin_edges alone on a VDD pin 10 um off its edge"; \
	 else \
	   grep "^check" $(FLOORPLAN_FAULT)/check.log | tail -5; \
	   echo "faults: FAIL  check-floorplan did not fail supply_pin_edges alone on a moved supply pin"; exit 1; \
	 fi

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
# Every sign-off run gets a folder of its own, because a run empties it.
# The tile's 135 MHz runs stand apart from build/signoff, so that a slice
# never reads the tile run of the other grade. Each slice configuration
# names the tile report of its own grade.
SIGNOFF       := signoff
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_135   := $(BUILD)/signoff_135
LEVELS        := pea_tile pea_slice
CONFIGS       := pea_tile pea_tile_135 pea_slice pea_slice_135
signoff_out    = $(if $(filter pea_tile_135,$(1)),$(SIGNOFF_135),$(SIGNOFF_OUT))/$(2)$(1)

bench:
	$(SIGNOFF) run signoff/pea_slice.toml --only bench --out $(SIGNOFF_OUT)/bench

$(CONFIGS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(call signoff_out,$*,function_)

$(CONFIGS:%=bench-%): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(call signoff_out,$*,bench_)

$(LEVELS:%=early-%): early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place/$*.def --out $(SIGNOFF_OUT)/early_$*

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, after a change that moves
# the figures. A release run (SIGNOFF_FLAGS=--release) writes to RELEASE_OUT.
SIGNOFF_FLAGS ?=

$(CONFIGS:%=signoff-%): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(call signoff_out,$*)

RELEASE_OUT   := $(BUILD)/release
RELEASE_135   := $(BUILD)/release_135

$(CONFIGS:%=release-%): release-%:
	$(SIGNOFF) run signoff/$*.toml --release \
	 --out $(if $(filter pea_tile_135,$*),$(RELEASE_135),$(RELEASE_OUT))/$*

.PHONY: $(CONFIGS:%=release-%) $(CONFIGS:%=bench-%)

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The setup paths of the slice at 7.4 ns by class: the SRAM reads, the
# store's read into the instruction register, SRAM inputs, tile ports and
# the rest. GRADE_PATHS_FROM names the layout's build folder.
GRADE_PATHS_FROM   ?= $(SLICE)
GRADE_PATHS_MARGIN ?= 0.1
GRADE_PATHS_SDC    ?= constraints/pea_slice_func_135.sdc
GRADE_PATHS_OUT    ?= $(BUILD)/grade_paths/$(notdir $(GRADE_PATHS_FROM))_$(notdir $(basename $(GRADE_PATHS_SDC)))

grade-paths:
	@mkdir -p $(GRADE_PATHS_OUT)
	@FLOW_BLOCK=pea_slice FLOW_BUILD=$(GRADE_PATHS_FROM) FLOW_START=$(GRADE_PATHS_FROM)/final/pea_slice.odb \
	 FLOW_SDC=$(GRADE_PATHS_SDC) FLOW_OUT=$(GRADE_PATHS_OUT) FLOW_MARGIN=$(GRADE_PATHS_MARGIN) \
	 $(PNR_RUN) flow/grade_paths.tcl > $(GRADE_PATHS_OUT)/paths.log 2>&1 \
	 || { tail -20 $(GRADE_PATHS_OUT)/paths.log; exit 1; }
	@head -9 $(GRADE_PATHS_OUT)/classes_slow.rpt

# Fault cases of the bench's reset sweeps at 7.4 ns. Each case is a patch
# on a copy of the sources, in tests/cases/bench_135. The reset run must
# pass on the sources and fail on every case with an error of a reset
# sweep. A case that does not build or run is not caught.
BENCH_FAULT_CASES  := $(sort $(basename $(notdir $(wildcard tests/cases/bench_135/*.patch))))
BENCH_FAULTS       := $(BUILD)/bench135/faults
BENCH_FAULT_PERIOD ?= 7.4
BENCH_FAULT_RUN    := +test=reset +power_on=split
BENCH_FAULT_TB     := pea_tb_pkg pea_apb_master pea_axis_source pea_axis_sink pea_slice_tb
BENCH_FAULT_SWEEP  := ^ERROR .*(rst_n|both resets) across a
BENCH_FAULT_PARTS  := rtl tb model tests/cases

# Sources of $$folder, and the reset run into $$name.log. The simulator's
# exit status is not read, because the verdict is the bench's last line.
bench_fault_run = { for file in $(KIT_MODELS); do echo $$file; done; \
                    echo $$folder/rtl/pea_pkg.sv; \
                    ls $$folder/rtl/lib/*.sv $$folder/rtl/tile/*.sv $$folder/rtl/slice/*.sv | sort; \
                    echo $$folder/rtl/pea_slice.sv; \
                    for file in $(BENCH_FAULT_TB); do echo $$folder/tb/$$file.sv; done; } > $(BENCH_FAULTS)/$$name.f; \
                  $(call SIM_BENCH,$(BENCH_FAULTS)/$$name.f,pea_slice_tb) $(BENCH_FAULT_RUN) \
                    +cases=$$folder/tests/cases +period_ns=$(BENCH_FAULT_PERIOD) > $(BENCH_FAULTS)/$$name.log 2>&1 || true

check-faults-bench:
	@rm -rf $(BENCH_FAULTS) && mkdir -p $(BENCH_FAULTS)
	@test -n "$(BENCH_FAULT_CASES)" || { echo "faults: FAIL  no case in tests/cases/bench_135"; exit 1; }
	@name=correct; folder=.; $(bench_fault_run)
	@if tail -1 $(BENCH_FAULTS)/correct.log | grep -qx 'BENCH PASS' \
	    && ! grep -q '^ERROR' $(BENCH_FAULTS)/correct.log; then \
	   echo "faults: pass  the bench passes at $(BENCH_FAULT_PERIOD) ns"; \
	 else \
	   tail -5 $(BENCH_FAULTS)/correct.log; \
	   echo "faults: FAIL  the bench does not pass at $(BENCH_FAULT_PERIOD) ns"; exit 1; \
	 fi
	@for name in $(BENCH_FAULT_CASES); do \
	   folder=$(BENCH_FAULTS)/$$name; \
	   mkdir -p $$folder && cp -a --parents $(BENCH_FAULT_PARTS) $$folder/; \
	   patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$folder \
	     < tests/cases/bench_135/$$name.patch > $$folder.patch.log 2>&1 \
	   || { cat $$folder.patch.log; echo "faults: FAIL  $$name does not apply"; exit 1; }; \
	   $(bench_fault_run); \
	 done
	@missed=0; \
	 for name in $(BENCH_FAULT_CASES); do \
	   log=$(BENCH_FAULTS)/$$name.log; \
	   sweep=$$(grep -cE '$(BENCH_FAULT_SWEEP)' $$log); \
	   if grep -q '^BENCH FAIL' $$log && [ $$sweep -gt 0 ]; then \
	     echo "faults: pass  $$name caught, $$sweep errors in the reset sweeps, first:"; \
	     grep -m 1 -E '$(BENCH_FAULT_SWEEP)' $$log; \
	   else \
	     echo "faults: FAIL  $$name not caught by a reset sweep, last line: $$(tail -1 $$log)"; missed=1; \
	   fi; \
	 done; \
	 [ $$missed -eq 0 ] || exit 1
	@echo "faults: pass, the reset sweeps caught every case at $(BENCH_FAULT_PERIOD) ns"

.PHONY: grade-paths check-faults-bench

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The slice build folder and source root that the own checks read, by
# default the slice of this flow and the repository. Another build, such as
# a metal-only change (SLICE_BUILD) with its own sources (SLICE_SRC), gets
# folders of its own for reports and work, named with CHECK_SUFFIX.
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
include checks/abstract.mk
include flow/resolved_sdc.mk
include flow/metal.mk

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
# failed build step stops the steps after it, and any failed step fails the
# target. Steps joined by '+' run side by side.
CI_STEPS      := model-check check-grade-sdc gds $(LEVELS:%=ci-gate-%) check-spares $(LEVELS:%=early-%) \
                 check-floorplan check-faults-floorplan equiv xcheck function-pea_tile+function-pea_tile_135 \
                 function-pea_slice+function-pea_slice_135 check-faults-bench abstract-views check-abstract \
                 check-faults-abstract check-links check-folds check-faults-links check-faults-folds \
                 check-arrangements+grade135-check-arrangements
HANDOFF_STEPS := gds $(HANDOFF_LEVELS:%=handoff-%) handoff-sums

# Sign-off: the build and hand-off, the tiles' sign-off at both grades and
# then the slices', since the slices' LVS needs a tile that is signed off,
# and every own check at both grades.
SIGNOFF_RUNS  := signoff-pea_tile+signoff-pea_tile_135 signoff-pea_slice+signoff-pea_slice_135
GRADE_CHECKS  := check-grade-sdc check-grade-views check-faults-grade-views check-faults-bench \
                 check-abstract check-faults-abstract check-resolved-sdc check-faults-resolved-sdc \
                 metal-slice check-base-layers-metal check-faults-metal
SLICE_CHECKS  := checks+grade135-checks check-faults check-faults-clock-gates check-hold-count check-spares \
                 check-test-power+grade135-check-test-power xcheck equiv check-model-slice \
                 grade135-check-model-slice check-faults-model-slice check-links+grade135-check-links check-folds grade135-check-folds \
                 check-links-flat+grade135-check-links-flat check-faults-links grade135-check-faults-links \
                 check-faults-folds grade135-check-faults-folds check-current+grade135-check-current \
                 check-faults-current grade135-check-faults-current check-faults-clocks+grade135-check-faults-clocks \
                 check-arrangements+grade135-check-arrangements
SIGNOFF_STEPS := gds handoff $(SIGNOFF_RUNS) $(GRADE_CHECKS) $(SLICE_CHECKS)
STEPS_BUILD   := gds handoff $(HANDOFF_LEVELS:%=handoff-%) abstract-views

# $(1) target, $(2) steps, $(3) settings for every step
define run_steps
	+@MAKE="$(MAKE)" $(3) STEPS_DIR=$(BUILD)/steps/$(1) STEPS_BUILD="$(STEPS_BUILD)" \
	 bash checks/steps.sh $(1) $(2)
endef

ci:
	$(call run_steps,ci,$(CI_STEPS))

handoff:
	$(call run_steps,handoff,$(HANDOFF_STEPS))

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

.PHONY: bench ci equiv xcheck signoff handoff $(CONFIGS:%=signoff-%) $(CONFIGS:%=function-%) \
        $(LEVELS:%=early-%) $(LEVELS:%=ci-gate-%)

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
clean-tile:
	rm -rf $(TILE)

clean-slice:
	rm -rf $(SLICE)

FORCE:
