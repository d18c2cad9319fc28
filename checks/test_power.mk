# ============================================================================
# test_power.mk
# Scan, clock gating, power and IR checks
# ============================================================================

# GRADE=135 gives the copies, runs and reports folders of their own, so that
# the 125 MHz figures are never overwritten.
CHECK_REPORTS  := $(BUILD)/checks$(CHECK_SUFFIX)$(GRADE_SUFFIX)
CHECK_WORK     := $(BUILD)/powerscan$(CHECK_SUFFIX)$(GRADE_SUFFIX)
CHECK_STAGE    ?= final

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
SCAN_MAX_LENGTH  ?= 800
GATING_MIN_SHARE ?= 95
POWER_MAX_RATIO  ?= 15
# The top's own cells: the specification asks for 15%. The check holds them
# to 13.5%, under the 14.19% to 15.54% that each unit gate held open gives
# (run M4), so that it fails on any of them.
POWER_MAX_TOP_RATIO ?= 13.5
STREAM_MIN_RATE  ?= 1000
IR_MAX_PCT       ?= 1.5

# ----------------------------------------------------------------------------
# Views and runs
# ----------------------------------------------------------------------------
CHECK_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CHECK_TILE_LIB := $(TILE)/views/pea_tile_typ.lib
CHECK_SUPPLY   := 1.2
CHECK_BENCH    := $(call slice_source,rtl/pea_pkg.sv $(sort $(wildcard tb/*.sv)))
TILE_SCOPES    := u_tile0 u_tile1 u_tile2 u_tile3

# The idle case holds the array halted with both streams quiet from about
# 43 us to its end at about 530 us at 8 ns. The simulation script refuses a
# window outside the quiet part of the run. At 7.4 ns the case is shorter by
# the same factor, so the window keeps the same cycles, 12,500 to 62,500.
POWER_IDLE_TEST ?= idle
POWER_IDLE_NS   ?= $(if $(GRADE_SUFFIX),92500 462500,100000 500000)

# Bench clocks of the grade. BENCH_PERIOD is the design description's, 8 ns.
# The bench runs pclk at 20 ns at both grades.
POWER_PERIOD    := $(if $(GRADE_SUFFIX),$(GRADE_PERIOD),$(BENCH_PERIOD))
POWER_PCLK_NS   ?= 20
POWER_CLOCKS     = clk=$(POWER_PERIOD) pclk=$(POWER_PCLK_NS)
POWER_SIM       ?= tools/power_sim.sh

# The tile is fed where the slice's TopMetal1 straps cross its Metal5 pins,
# and the slice at its TopMetal1 pins on the north and south edges, each of
# which is shorter than the pitch and so gets one source.
IR_PITCH       ?= 60.48
IR_SLICE_LAYER ?= TopMetal1

POWER_WORK     := $(CHECK_WORK)/power
IR_WORK        := $(CHECK_WORK)/ir
CHECK_SOURCES   = --source "$$(paste -sd' ' $(CHECK_WORK)/pea_tile/copied)" \
                  --source "$$(paste -sd' ' $(CHECK_WORK)/pea_slice/copied)"
CHECK_PLUSARGS  = $(if $(SLICE_SRC),+cases=$(SLICE_SRC)/tests/cases)
CHECK_ENV       = CHECK_MODELS="$(KIT_MODELS)" CHECK_BENCH="$(CHECK_BENCH)" CHECK_PERIOD=$(POWER_PERIOD) \
                  CHECK_PLUSARGS="$(CHECK_PLUSARGS)"

.PHONY: check-scan check-gating check-power check-ir check-test-power check-faults-clocks

check-test-power: check-scan check-gating check-power check-ir

# ----------------------------------------------------------------------------
# Copies of the checked stage
# ----------------------------------------------------------------------------
# Each level's netlist, database and parasitics are copied together, so that
# a flow run at the same time cannot give a check two different layouts. The
# copy is redone only when the stage's content differs. The slice is taken
# from SLICE_BUILD.
$(CHECK_WORK)/%/copied: FORCE
	@mkdir -p $(@D)
	@source=$(BUILD)/$(call slice_build,$*)/$(CHECK_STAGE); \
	same=1; \
	for ext in v odb spef; do cmp -s $$source/$*.$$ext $(@D)/$*.$$ext || same=0; done; \
	if [ -f $@ ] && [ $$same = 1 ]; then \
	  echo "check: $* $(CHECK_STAGE) unchanged"; \
	else \
	  for ext in v odb spef; do \
	    cp $$source/$*.$$ext $(@D)/; \
	    cmp -s $$source/$*.$$ext $(@D)/$*.$$ext \
	      || { echo "check: $$source/$*.$$ext changed while it was copied, run again"; exit 1; }; \
	  done; \
	  { echo "$$source"; cut -d' ' -f1 $$source/inputs.sha1; } > $@; \
	  echo "check: $* $(CHECK_STAGE) copied"; \
	fi

COPIES := $(CHECK_WORK)/pea_tile/copied $(CHECK_WORK)/pea_slice/copied

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
check-scan: $(COPIES)
	@status=0; \
	CHECK_MODELS="$(KIT_MODELS)" SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) tools/scan_sim.sh pea_tile \
	  $(CHECK_WORK)/scan/pea_tile pea_tile=$(CHECK_WORK)/pea_tile/pea_tile.v || status=1; \
	CHECK_MODELS="$(KIT_MODELS)" SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) tools/scan_sim.sh pea_slice \
	  $(CHECK_WORK)/scan/pea_slice pea_tile=$(CHECK_WORK)/pea_tile/pea_tile.v \
	  pea_slice=$(CHECK_WORK)/pea_slice/pea_slice.v || status=1; \
	python3 checks/scan_chains.py report --max-length $(SCAN_MAX_LENGTH) $(CHECK_SOURCES) \
	  --level pea_tile=$(CHECK_WORK)/scan/pea_tile --level pea_slice=$(CHECK_WORK)/scan/pea_slice \
	  --output $(CHECK_REPORTS)/scan.rpt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
check-gating: $(COPIES) $(POWER_WORK)/activity/idle.saif
	@python3 checks/gating.py --min-share $(GATING_MIN_SHARE) $(CHECK_SOURCES) \
	  --netlist pea_tile=$(CHECK_WORK)/pea_tile/pea_tile.v \
	  --netlist pea_slice=$(CHECK_WORK)/pea_slice/pea_slice.v \
	  --activity $(POWER_WORK)/activity/idle.saif --scope pea_slice_tb/dut \
	  $(addprefix --clock ,$(POWER_CLOCKS)) --output $(CHECK_REPORTS)/gating.rpt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
NETLISTS = $(CHECK_WORK)/pea_tile/pea_tile.v $(CHECK_WORK)/pea_slice/pea_slice.v

# A run is redone when its settings change
RUN_SETTINGS_workload = workload steady steady
RUN_SETTINGS_idle     = $(POWER_IDLE_TEST) $(POWER_IDLE_NS)

$(POWER_WORK)/activity/%.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(strip $(RUN_SETTINGS_$*) $(CHECK_PLUSARGS) $(POWER_PERIOD))' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(POWER_WORK)/activity/%.saif: $(POWER_WORK)/activity/%.settings $(COPIES) $(CHECK_BENCH) $(POWER_SIM)
	@$(CHECK_ENV) $(POWER_SIM) $(@D) $* $(RUN_SETTINGS_$*) $(NETLISTS)

ACTIVITY := $(POWER_WORK)/activity/workload.saif $(POWER_WORK)/activity/idle.saif

# Each tile place of the slice is a run of its own on the tile's database
$(POWER_WORK)/pea_tile/done: $(ACTIVITY) checks/power.py checks/power.tcl
	@mkdir -p $(@D)
	@runs=""; for test in workload idle; do \
	  for scope in $(TILE_SCOPES); do \
	    python3 checks/power.py pins --saif $(POWER_WORK)/activity/$$test.saif \
	      --scope pea_slice_tb/dut/$$scope --netlist pea_tile=$(CHECK_WORK)/pea_tile/pea_tile.v \
	      --output $(@D)/$${test}_$$scope.saif; \
	    runs="$$runs $${test}_$$scope $(@D)/$${test}_$$scope.saif"; \
	  done; \
	done; \
	CHECK_BLOCK=pea_tile CHECK_DIR=$(CHECK_WORK)/pea_tile CHECK_SDC=$(pea_tile_GRADE_SDC) \
	CHECK_LIBS="$(CHECK_LIBS)" POWER_RUNS="$$runs" POWER_OUT=$(@D) \
	  $(PNR_RUN) checks/power.tcl > $(@D)/power.log 2>&1 \
	  || { tail -20 $(@D)/power.log; exit 1; }
	@touch $@

# The tile's timing view is read as it is and never made here, since making
# it would run the layout flow.
$(POWER_WORK)/pea_slice/done: $(ACTIVITY) checks/power.py checks/power.tcl
	@mkdir -p $(@D)
	@test -f $(CHECK_TILE_LIB) || { echo "power: no tile view $(CHECK_TILE_LIB)"; exit 1; }
	@runs=""; for test in workload idle; do \
	  python3 checks/power.py pins --saif $(POWER_WORK)/activity/$$test.saif \
	    --scope pea_slice_tb/dut --netlist pea_slice=$(CHECK_WORK)/pea_slice/pea_slice.v \
	    --output $(@D)/$$test.saif; \
	  runs="$$runs $$test $(@D)/$$test.saif"; \
	done; \
	CHECK_BLOCK=pea_slice CHECK_DIR=$(CHECK_WORK)/pea_slice CHECK_SDC=$(pea_slice_GRADE_SDC) \
	CHECK_LIBS="$(CHECK_LIBS) $(CHECK_TILE_LIB)" POWER_RUNS="$$runs" POWER_OUT=$(@D) \
	  $(PNR_RUN) checks/power.tcl > $(@D)/power.log 2>&1 \
	  || { tail -20 $(@D)/power.log; exit 1; }
	@touch $@

# The slice as a whole in one analysis: its own netlist and parasitics, and
# the tile netlist with the tile's parasitics under each tile instance
$(POWER_WORK)/flat/done: $(ACTIVITY) checks/power.py checks/power.tcl
	@mkdir -p $(@D)
	@runs=""; for test in workload idle; do \
	  python3 checks/power.py pins --saif $(POWER_WORK)/activity/$$test.saif \
	    --scope pea_slice_tb/dut --netlist pea_tile=$(CHECK_WORK)/pea_tile/pea_tile.v \
	    --netlist pea_slice=$(CHECK_WORK)/pea_slice/pea_slice.v --output $(@D)/$$test.saif; \
	  runs="$$runs $$test $(@D)/$$test.saif"; \
	done; \
	CHECK_BLOCK=pea_slice CHECK_DIR=$(CHECK_WORK)/pea_slice CHECK_SDC=$(pea_slice_GRADE_SDC) \
	CHECK_LIBS="$(CHECK_LIBS)" POWER_FLAT=pea_tile=$(CHECK_WORK)/pea_tile \
	POWER_RUNS="$$runs" POWER_OUT=$(@D) \
	  $(PNR_RUN) checks/power.tcl > $(@D)/power.log 2>&1 \
	  || { tail -20 $(@D)/power.log; exit 1; }
	@touch $@

POWER_RUNS := $(POWER_WORK)/pea_tile/done $(POWER_WORK)/pea_slice/done

check-power: $(POWER_RUNS) $(POWER_WORK)/flat/done
	@python3 checks/power.py report --max-ratio $(POWER_MAX_RATIO) --max-top-ratio $(POWER_MAX_TOP_RATIO) \
	  --min-rate $(STREAM_MIN_RATE) --grade "$(GRADE) MHz" $(addprefix --clock ,$(POWER_CLOCKS)) \
	  --activity $(POWER_WORK)/activity $(CHECK_SOURCES) \
	  --level pea_tile=$(POWER_WORK)/pea_tile --level pea_slice=$(POWER_WORK)/pea_slice \
	  --flat $(POWER_WORK)/flat --output $(CHECK_REPORTS)/power.rpt

# The report of the same runs, judged against the other grade's clk period,
# must fail on the clock of each run and on nothing else
FAULT_PERIOD = $(if $(GRADE_SUFFIX),8.0,7.4)

check-faults-clocks: $(POWER_RUNS) $(POWER_WORK)/flat/done
	@mkdir -p $(CHECK_REPORTS)/faults
	@status=0; \
	 python3 checks/power.py report --max-ratio $(POWER_MAX_RATIO) --max-top-ratio $(POWER_MAX_TOP_RATIO) \
	  --min-rate $(STREAM_MIN_RATE) --grade "$(GRADE) MHz" --clock clk=$(FAULT_PERIOD) --clock pclk=$(POWER_PCLK_NS) \
	  --activity $(POWER_WORK)/activity $(CHECK_SOURCES) \
	  --level pea_tile=$(POWER_WORK)/pea_tile --level pea_slice=$(POWER_WORK)/pea_slice \
	  --flat $(POWER_WORK)/flat --output $(CHECK_REPORTS)/faults/power_clock.rpt \
	  > $(CHECK_REPORTS)/faults/power_clock.log 2>&1 || status=$$?; \
	 grep -E "clock clk .*FAIL|^check-power: FAIL" $(CHECK_REPORTS)/faults/power_clock.log || true; \
	 failed=$$(sed -n 's/^result *FAIL //p' $(CHECK_REPORTS)/faults/power_clock.rpt); \
	 clock="clk period [0-9.]+ ns, not [0-9.]+ ns"; \
	 if [ $$status -eq 1 ] && echo "$$failed" | grep -qxE "workload $$clock, idle $$clock"; then \
	   echo "faults: pass  power fails on the clk period of both runs at $(FAULT_PERIOD) ns"; \
	 else \
	   echo "faults: FAIL  power ended with status $$status and '$$failed'"; exit 1; \
	 fi

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# The tile is taken at the activity of its busiest place in the slice, and
# each tile instance of the slice draws its power of the flat analysis.
check-ir: $(POWER_RUNS) $(POWER_WORK)/flat/done
	@mkdir -p $(IR_WORK)
	@python3 checks/power.py tiles --folder $(POWER_WORK)/flat > $(IR_WORK)/tiles.txt
	@status=0; \
	busiest=$$(sort -k2 -g $(IR_WORK)/tiles.txt | tail -1 | cut -d' ' -f1); \
	CHECK_BLOCK=pea_tile CHECK_DIR=$(CHECK_WORK)/pea_tile CHECK_SDC=$(pea_tile_GRADE_SDC) \
	CHECK_LIBS="$(CHECK_LIBS)" IR_SAIF=$(POWER_WORK)/pea_tile/workload_$$busiest.saif \
	IR_OUT=$(IR_WORK)/pea_tile IR_LAYER=Metal5 IR_SUPPLY=$(CHECK_SUPPLY) IR_MAX_PCT=$(IR_MAX_PCT) \
	IR_PITCH=$(IR_PITCH) IR_MACRO_POWER="" \
	  $(PNR_RUN) checks/ir.tcl > $(IR_WORK)/pea_tile.log 2>&1 || status=1; \
	grep '^check-ir' $(IR_WORK)/pea_tile.log || tail -20 $(IR_WORK)/pea_tile.log; \
	CHECK_BLOCK=pea_slice CHECK_DIR=$(CHECK_WORK)/pea_slice CHECK_SDC=$(pea_slice_GRADE_SDC) \
	CHECK_LIBS="$(CHECK_LIBS) $(CHECK_TILE_LIB)" IR_SAIF=$(POWER_WORK)/pea_slice/workload.saif \
	IR_OUT=$(IR_WORK)/pea_slice IR_LAYER=$(IR_SLICE_LAYER) IR_SUPPLY=$(CHECK_SUPPLY) IR_MAX_PCT=$(IR_MAX_PCT) \
	IR_PITCH=$(IR_PITCH) IR_MACRO_POWER="$$(cat $(IR_WORK)/tiles.txt)" \
	  $(PNR_RUN) checks/ir.tcl > $(IR_WORK)/pea_slice.log 2>&1 || status=1; \
	grep '^check-ir' $(IR_WORK)/pea_slice.log || tail -20 $(IR_WORK)/pea_slice.log; \
	mkdir -p $(CHECK_REPORTS); \
	{ echo "static IR drop check"; \
	  echo "limit       worst drop at most $(IR_MAX_PCT)% of $(CHECK_SUPPLY) V on each net of each level"; \
	  echo "grade       $(GRADE) MHz, clk at $(POWER_PERIOD) ns in the bench"; \
	  echo "activity    steady part of +test=workload, tile at $$busiest"; \
	  echo "tiles       each instance of the slice at its power of the flat analysis"; \
	  echo "feed        tile Metal5 pins and slice $(IR_SLICE_LAYER) pins, a source every $(IR_PITCH) um along each pin"; \
	  echo ""; \
	  printf "%-10s %-4s %6s %9s %8s  %-4s  %s\n" level net feeds "drop (mV)" share result "worst pin"; \
	  cat $(IR_WORK)/pea_tile/ir.txt $(IR_WORK)/pea_slice/ir.txt 2>/dev/null || true; \
	  echo ""; \
	  echo "databases (stage, content sum)"; \
	  printf '  %s\n' "$$(paste -sd' ' $(CHECK_WORK)/pea_tile/copied)"; \
	  printf '  %s\n' "$$(paste -sd' ' $(CHECK_WORK)/pea_slice/copied)"; \
	  echo ""; \
	  if [ $$status = 0 ]; then echo "result      pass"; else echo "result      FAIL"; fi; \
	} > $(CHECK_REPORTS)/ir.rpt; \
	exit $$status

# ----------------------------------------------------------------------------
# Power breakdown of the slice top
# ----------------------------------------------------------------------------
# Not a check: the flat analysis again, with every top cell's power, sorted
# by part of the clock network and kind of cell (checks/power_breakdown.py)
BREAKDOWN_WORK := $(POWER_WORK)/breakdown

power-breakdown: $(ACTIVITY) checks/power.py checks/power.tcl checks/power_breakdown.py
	@mkdir -p $(BREAKDOWN_WORK)
	@runs=""; for test in workload idle; do \
	  python3 checks/power.py pins --saif $(POWER_WORK)/activity/$$test.saif \
	    --scope pea_slice_tb/dut --netlist pea_tile=$(CHECK_WORK)/pea_tile/pea_tile.v \
	    --netlist pea_slice=$(CHECK_WORK)/pea_slice/pea_slice.v --output $(BREAKDOWN_WORK)/$$test.saif; \
	  runs="$$runs $$test $(BREAKDOWN_WORK)/$$test.saif"; \
	done; \
	CHECK_BLOCK=pea_slice CHECK_DIR=$(CHECK_WORK)/pea_slice CHECK_SDC=$(pea_slice_GRADE_SDC) \
	CHECK_LIBS="$(CHECK_LIBS)" POWER_FLAT=pea_tile=$(CHECK_WORK)/pea_tile POWER_ALL=1 \
	POWER_RUNS="$$runs" POWER_OUT=$(BREAKDOWN_WORK) \
	  $(PNR_RUN) checks/power.tcl > $(BREAKDOWN_WORK)/power.log 2>&1 \
	  || { tail -20 $(BREAKDOWN_WORK)/power.log; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	@python3 checks/power_breakdown.py --netlist pea_slice=$(CHECK_WORK)/pea_slice/pea_slice.v --clock clk --clock pclk \
	  --run workload=$(BREAKDOWN_WORK)/workload.all --run idle=$(BREAKDOWN_WORK)/idle.all \
	  --source "$$(paste -sd' ' $(CHECK_WORK)/pea_slice/copied)" \
	  --output $(CHECK_REPORTS)/power_breakdown.rpt

.PHONY: power-breakdown
