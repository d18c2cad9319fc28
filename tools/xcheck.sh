#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset check of the slice in Poppy
# ============================================================================
#
# Run from the project root. Arguments are plusargs of the testbench, and
# they also name the log in build/xcheck/ or XCHECK_OUT. XCHECK_SOURCES is
# the root of the RTL and bench, such as a patched copy, if not the project.

set -euo pipefail

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
: "${PDK_ROOT:?PDK_ROOT is not set}"
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT=${XCHECK_OUT:-build/xcheck}
ROOT=${XCHECK_SOURCES:+$XCHECK_SOURCES/}
mkdir -p "$OUT"

{
  echo "$CELL_MODELS/sg13g2_udp.v"
  echo "$CELL_MODELS/sg13g2_stdcell.v"
  echo "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "${ROOT}rtl/pea_pkg.sv"
  ls "${ROOT}"rtl/lib/*.sv "${ROOT}"rtl/tile/*.sv "${ROOT}"rtl/slice/*.sv | sort
  echo "${ROOT}rtl/pea_slice.sv"
  echo "${ROOT}tb/pea_tb_pkg.sv"
  echo tests/xcheck/pea_slice_xcheck_tb.sv
} > "$OUT/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
NAME=xcheck
if [ $# -gt 0 ]; then
  NAME=$(echo "$*" | tr -d '+' | tr ' ' ',')
fi
LOG=$OUT/$NAME.log

# Four states are the simulator's default, so every flop and latch starts at X.
status=0
poppy sim -f "$OUT/files.f" --top pea_slice_xcheck_tb --timescale 1ns/1ps \
  +define+FUNCTIONAL -nospecify --build-threads 4 --seed 1 "$@" > "$LOG" 2>&1 || status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep '^XCHECK' "$LOG" || tail -20 "$LOG"
errors=$(grep -c '^ERROR:' "$LOG" || true)
if [ "$errors" -gt 0 ]; then
  echo "xcheck: $errors errors from the design's assertions, first:"
  grep -m 3 '^ERROR:' "$LOG"
fi

if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && grep -q '^XCHECK PASS' "$LOG"; then
  echo "xcheck: pass, log $LOG"
  exit 0
fi
echo "xcheck: FAIL (exit $status), log $LOG"
exit 1
