#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh
# Scan shift test of one level in Poppy
# ============================================================================
#
# Usage: tools/scan_sim.sh LEVEL FOLDER TOP=NETLIST...
# The netlists go lowest level first. CHECK_MODELS lists the kit's cell and
# SRAM models, SCAN_MAX_LENGTH the longest chain allowed.

set -uo pipefail

level=$1
out=$2
shift 2
: "${CHECK_MODELS:?CHECK_MODELS is not set}"
max_length=${SCAN_MAX_LENGTH:-800}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
trace_args=()
files=()
for item in "$@"; do
  trace_args+=(--netlist "$item")
  files+=("${item#*=}")
done
python3 checks/scan_chains.py trace "${trace_args[@]}" --output "$out/lengths.txt" > "$out/trace.log" 2>&1
lengths=$(cat "$out/lengths.txt")
chains=$(tr ',' '\n' < "$out/lengths.txt" | grep -c .)

# The slice's APB chain shifts on pclk, which runs with clk in scan_shift.
defines=(+define+SCAN_TOP="$level" +define+SCAN_CHAINS="$chains")
if grep -qE '^\s*input\s+pclk\s*;' "${files[-1]}"; then
  defines+=(+define+SCAN_APB_CLOCK)
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# shellcheck disable=SC2086
poppy sim -nospecify --threads 4 --top scan_tb "${defines[@]}" \
  $CHECK_MODELS "${files[@]}" checks/scan_tb.sv \
  +lengths="$lengths" +max_length="$max_length" +period_ns=40 > "$out/shift.log" 2>&1
status=$?
grep -E '^SCAN (PASS|FAIL)' "$out/shift.log" || tail -5 "$out/shift.log"
grep -q '^SCAN PASS' "$out/shift.log" || status=1
exit $status
