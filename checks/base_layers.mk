# ============================================================================
# base_layers.mk
# Layers under Metal1 held to a reference layout
# ============================================================================

# A release that changes metal only keeps every layer under Metal1. Each
# level's final GDS, or BASE_NEW, is compared with its reference, which is
# BASE_REF for a single level or <level>.gds in BASE_REF_DIR.

BASE_CHECKS    = $(BUILD)/checks/base_layers
BASE_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_LEVEL     ?= pea_tile pea_slice
BASE_REF       ?=
BASE_REF_DIR   ?=
BASE_NEW       ?=

base_reference = $(or $(BASE_REF),$(if $(BASE_REF_DIR),$(BASE_REF_DIR)/$(1).gds))
base_new       = $(or $(BASE_NEW),$(BUILD)/$(1)/final/$(1).gds)

.PHONY: check-base-layers

# Every level is compared before the target fails, so one run names all
# differences
check-base-layers:
	@$(if $(and $(word 2,$(BASE_LEVEL)),$(BASE_REF)$(BASE_NEW)),$(error BASE_REF and BASE_NEW name one file, so give one BASE_LEVEL with them))
	@mkdir -p $(BASE_CHECKS)
	@status=0; \
	 $(foreach level,$(BASE_LEVEL), \
	 if [ -z "$(call base_reference,$(level))" ]; then \
	   echo "base_layers: FAIL  input  no reference for $(level), give BASE_REF or BASE_REF_DIR"; status=2; \
	 else \
	   result=0; \
	   klayout -b -r checks/base_layers.py -rd ref_arg=$(call base_reference,$(level)) \
	    -rd new_arg=$(call base_new,$(level)) -rd top_arg=$(level) -rd map_arg=$(BASE_LAYER_MAP) \
	    -rd report_arg=$(BASE_CHECKS)/$(level).rpt > $(BASE_CHECKS)/$(level).log 2>&1 || result=$$?; \
	   grep -E "^base_layers:" $(BASE_CHECKS)/$(level).log | grep -v "^base_layers: left out" \
	    || tail -5 $(BASE_CHECKS)/$(level).log; \
	   if [ $$result -gt $$status ]; then status=$$result; fi; \
	 fi;) \
	 exit $$status
