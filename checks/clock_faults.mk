# ============================================================================
# clock_faults.mk
# Clock gate fault run and hold delay cells of a slice build
# ============================================================================

# Included after checks/checks.mk, whose SLICE_BUILD, SLICE_FINAL,
# LAYOUT_CHECKS and FAULT_CORNER these targets use.

CLOCK_FAULTS       ?= $(LAYOUT_CHECKS)/clock_faults
CLOCK_FAULT_SRAM   ?= u_store.u_sram.u_macro
CLOCK_FAULT_GATE   ?= u_seq.u_gate_reply.u_cell
CLOCK_FAULT_SYNTH  ?= $(BUILD)/$(SLICE_BUILD)/synth/pea_slice.v
HOLD_COUNT_CORNERS ?= fast slow

.PHONY: check-faults-clock-gates check-hold-count
.NOTPARALLEL: check-faults-clock-gates check-hold-count

# ----------------------------------------------------------------------------
# Clock gate fault
# ----------------------------------------------------------------------------
# A copy of the slice netlist with one SRAM clock pin on the output of
# another unit's gate. The clock check must end with status 1 and fail
# gate_sets on it.
check-faults-clock-gates:
	@mkdir -p $(CLOCK_FAULTS)
	@status=0; \
	 CHECK_REPORTS=$(CLOCK_FAULTS) \
	 CHECK_ARGS="slice_netlist=$(SLICE_FINAL).v fault_dir=$(CLOCK_FAULTS) sram=$(CLOCK_FAULT_SRAM) gate=$(CLOCK_FAULT_GATE)" \
	 $(PNR_RUN) checks/clock_fault.tcl > $(CLOCK_FAULTS)/clock_fault.log 2>&1 || status=$$?; \
	 grep -E "^(clock_fault:|Error)" $(CLOCK_FAULTS)/clock_fault.log || true; exit $$status
	@status=0; \
	 CHECK_REPORTS=$(CLOCK_FAULTS) \
	 CHECK_ARGS="corner=$(FAULT_CORNER) slice_netlist=$(CLOCK_FAULTS)/pea_slice_gate_moved.v slice_spef=$(SLICE_FINAL).spef slice_synth=$(CLOCK_FAULT_SYNTH)" \
	 $(PNR_RUN) checks/clock_tree.tcl > $(CLOCK_FAULTS)/clock_tree.log 2>&1 || status=$$?; \
	 grep -E "^clock_tree: (FAIL|      )" $(CLOCK_FAULTS)/clock_tree.log | head -12 || true; \
	 if [ $$status -eq 1 ] && grep -qE "^clock_tree: FAIL  gate_sets " $(CLOCK_FAULTS)/clock_tree.log; then \
	   echo "faults: pass  clock_gate_moved fails on gate_sets"; \
	 else \
	   echo "faults: FAIL  clock_gate_moved ended with status $$status and no failure of gate_sets"; exit 1; \
	 fi

# ----------------------------------------------------------------------------
# Hold delay cells
# ----------------------------------------------------------------------------
# The hold delay cells of the slice build's final netlist by path class, at
# each corner of HOLD_COUNT_CORNERS
check-hold-count: $(HOLD_COUNT_CORNERS:%=check-hold-count-%)

check-hold-count-%:
	$(call run_check,hold_cells,hold_cells_$*,hold_cells.slice_build=$(SLICE_BUILD) hold_cells.corner=$*)
