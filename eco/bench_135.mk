# ============================================================================
# bench_135.mk
# Testbench copy and fault cases of the 135 MHz grade
# ============================================================================

# The release 1.3 copy in build/eco/src gets one more patch on its bench, in
# a copy of its own, so that each reset sweep judges every launch against an
# undisturbed transfer at the launch's own clk phase. tb/ and the release 1.3
# patches stay as they are.

BENCH_135_PATCH  := $(ECO_DIR)/tb_135.patch
BENCH_135_SRC    := $(ECO_BUILD)/src_135
BENCH_135_WORK   := $(BUILD)/bench135

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# No fuzz, as for the release 1.3 patches
$(BENCH_135_WORK)/src.sha1: $(ECO_BUILD)/src.sha1 $(BENCH_135_PATCH)
	@echo "bench 135: patched copy in $(BENCH_135_SRC)"
	@mkdir -p $(BENCH_135_WORK)
	@rm -rf $(BENCH_135_SRC) && cp -a $(ECO_SRC) $(BENCH_135_SRC)
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BENCH_135_SRC) \
	   < $(BENCH_135_PATCH) > $(BENCH_135_WORK)/patch.log 2>&1 \
	 || { cat $(BENCH_135_WORK)/patch.log; echo "bench 135: FAIL  $(BENCH_135_PATCH) does not apply"; exit 1; }
	@test -z "$$(find $(BENCH_135_SRC) -name '*.rej' -o -name '*.orig')" \
	 || { echo "bench 135: FAIL  rejected hunks in $(BENCH_135_SRC)"; exit 1; }
	@echo "bench 135: $(BENCH_135_PATCH) applied, $$(grep -c '^patching file' $(BENCH_135_WORK)/patch.log) files"
	@(cd $(BENCH_135_SRC) && find . -type f | sort | xargs sha1sum) > $@.new && mv -f $@.new $@

$(BENCH_135_SRC)/%: $(BENCH_135_WORK)/src.sha1 ;

eco-src-135: $(BENCH_135_WORK)/src.sha1

# ----------------------------------------------------------------------------
# Bench sign-off at 7.4 ns
# ----------------------------------------------------------------------------
BENCH_135_CONFIGS := pea_slice_135 pea_tile_135

$(BENCH_135_CONFIGS:%=bench-%): bench-%: $(BENCH_135_WORK)/src.sha1
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench135_$*

# ----------------------------------------------------------------------------
# Fault cases of the reset sweeps
# ----------------------------------------------------------------------------
# Each case is a patch on the 135 MHz copy, in tests/cases/bench_135. The
# reset run at 7.4 ns must pass on the copy and fail on every case with an
# error of a reset sweep. A case that does not build or run is not caught.
BENCH_135_CASES   := $(sort $(basename $(notdir $(wildcard tests/cases/bench_135/*.patch))))
BENCH_135_FAULTS  := $(BENCH_135_WORK)/faults
BENCH_135_PERIOD  ?= 7.4
BENCH_135_RUN     := +test=reset +power_on=split
BENCH_135_TB      := pea_tb_pkg pea_apb_master pea_axis_source pea_axis_sink pea_slice_tb
BENCH_135_SWEEP   := ^ERROR .*(rst_n|both resets) across a

# Sources of $$folder, and the reset run into $$name.log. The simulator's
# exit status is not read, because the verdict is the bench's last line.
bench_135_run = { for file in $(KIT_MODELS); do echo $$file; done; \
                  echo $$folder/rtl/pea_pkg.sv; \
                  ls $$folder/rtl/lib/*.sv $$folder/rtl/tile/*.sv $$folder/rtl/slice/*.sv | sort; \
                  echo $$folder/rtl/pea_slice.sv; \
                  for file in $(BENCH_135_TB); do echo $$folder/tb/$$file.sv; done; } > $(BENCH_135_FAULTS)/$$name.f; \
                $(call SIM_BENCH,$(BENCH_135_FAULTS)/$$name.f,pea_slice_tb) $(BENCH_135_RUN) \
                  +cases=$$folder/tests/cases +period_ns=$(BENCH_135_PERIOD) > $(BENCH_135_FAULTS)/$$name.log 2>&1 || true

check-faults-bench-135: $(BENCH_135_WORK)/src.sha1
	@rm -rf $(BENCH_135_FAULTS) && mkdir -p $(BENCH_135_FAULTS)
	@test -n "$(BENCH_135_CASES)" || { echo "faults: FAIL  no case in tests/cases/bench_135"; exit 1; }
	@name=correct; folder=$(BENCH_135_SRC); $(bench_135_run)
	@if tail -1 $(BENCH_135_FAULTS)/correct.log | grep -qx 'BENCH PASS' \
	    && ! grep -q '^ERROR' $(BENCH_135_FAULTS)/correct.log; then \
	   echo "faults: pass  the patched bench passes at $(BENCH_135_PERIOD) ns"; \
	 else \
	   tail -5 $(BENCH_135_FAULTS)/correct.log; \
	   echo "faults: FAIL  the patched bench does not pass at $(BENCH_135_PERIOD) ns"; exit 1; \
	 fi
	@for name in $(BENCH_135_CASES); do \
	   folder=$(BENCH_135_FAULTS)/$$name; \
	   cp -a $(BENCH_135_SRC) $$folder; \
	   patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$folder \
	     < tests/cases/bench_135/$$name.patch > $$folder.patch.log 2>&1 \
	   || { cat $$folder.patch.log; echo "faults: FAIL  $$name does not apply"; exit 1; }; \
	   $(bench_135_run); \
	 done
	@missed=0; \
	 for name in $(BENCH_135_CASES); do \
	   log=$(BENCH_135_FAULTS)/$$name.log; \
	   sweep=$$(grep -cE '$(BENCH_135_SWEEP)' $$log); \
	   if grep -q '^BENCH FAIL' $$log && [ $$sweep -gt 0 ]; then \
	     echo "faults: pass  $$name caught, $$sweep errors in the reset sweeps, first:"; \
	     grep -m 1 -E '$(BENCH_135_SWEEP)' $$log; \
	   else \
	     echo "faults: FAIL  $$name not caught by a reset sweep, last line: $$(tail -1 $$log)"; missed=1; \
	   fi; \
	 done; \
	 [ $$missed -eq 0 ] || exit 1
	@echo "faults: pass, the reset sweeps caught every case at $(BENCH_135_PERIOD) ns"

.PHONY: eco-src-135 $(BENCH_135_CONFIGS:%=bench-%) check-faults-bench-135
