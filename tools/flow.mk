# ============================================================================
# flow.mk
# Tool names, scripts and thread counts
# ============================================================================

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------
# One heavy job at a time on a shared machine, so every run is held to four.
THREADS      := 4

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQUIV        := eqcheck

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN       = $(PNR) -threads $(THREADS) -no_splash -no_init -exit
# $(1) file list, $(2) bench top; plusargs follow
SIM_BENCH     = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps +define+FUNCTIONAL -nospecify \
                --threads $(THREADS) --seed 1
FLOW_HOOKS   := tools/hooks
