#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a level's final netlist to its RTL
# ============================================================================
#
# Usage: tools/equiv.sh [--netlist FILE] [--work DIR] [--rtl DIR] [--synth DIR] LEVEL
# LEVEL is pea_tile or pea_slice. The netlist is build/LEVEL/final/LEVEL.v,
# the work folder build/equiv/LEVEL, the RTL under the project root and the
# synthesis hints in build/LEVEL/synth unless given. EQUIV_BUDGET_S sets the
# wall-clock budget in seconds.

set -euo pipefail

netlist=
work=
rtl_root=
synth=
while [ $# -gt 1 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --rtl)     rtl_root=$2; shift 2 ;;
    --synth)   synth=$2; shift 2 ;;
    *)         echo "equiv: unknown option $1" >&2; exit 4 ;;
  esac
done
level=${1:?level missing}
netlist=${netlist:-build/$level/final/$level.v}
work=${work:-build/equiv/$level}
synth=${synth:-build/$level/synth}
rtl=${rtl_root:+$rtl_root/}rtl
budget=${EQUIV_BUDGET_S:-900}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
libraries=("$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

case $level in
  pea_tile)
    sources=("$rtl/pea_pkg.sv" "$rtl/lib/pea_clkgate.sv" $(ls "$rtl"/tile/*.sv | sort))
    boxes=()
    clocks="'clk'"
    ;;
  pea_slice)
    sources=("$rtl/pea_pkg.sv" $(ls "$rtl"/lib/*.sv | sort) $(ls "$rtl"/slice/*.sv | sort)
             "$rtl/pea_slice.sv" "$rtl/tile/pea_tile.sv")
    libraries+=("$SRAM_DIR/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
                "$SRAM_DIR/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
    boxes=(--blackbox pea_tile)
    clocks="'clk', 'pclk'"
    ;;
  *)
    echo "equiv: unknown level $level" >&2
    exit 4
    ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The checker refuses paths through a symbolic link (build is one) and inputs
# in its own folder, so it runs in the real work folder with copies in in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

library_args=()
library_list=
for library in "${libraries[@]}"; do
  cp "$library" "$work/in/"
  library_args+=(--lib "$work/in/$(basename "$library")")
  library_list+="${library_list:+, }'in/$(basename "$library")'"
done

cp -r "$synth/stages" "$work/in/stages"

gatesyn ref --top "$level" "${library_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --threads 4 --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: $level FAIL, reference not written"; exit 4; }

# The scan outputs become internal wires of the netlist copy. Their cells and
# the chains behind them stay, and are held off by scan_en.
perl -0pe '
  s{^(module\s+\w+\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . $3}se;
  s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)}{$1wire$2}m
' "$netlist" > "$work/in/net.v"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Registers are paired by name, since synthesis keeps them with their RTL
# names and polarity. At the slice the control rule is off because it has two
# clocks, so glitches and crossings are left to sign-off.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$library_list]"
  echo "registers: paired"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  if [ "$level" = pea_slice ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: 4"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The outer time-out only guards against a hang outside the checker's own
# budget.
status=0
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Exit 0 is the only pass. A time-out or an undecided point ends as 2.
summary=$(python3 - "$work/report.json" <<'EOF' 2>/dev/null || echo "no report"
import json
import sys

report = json.load(open(sys.argv[1]))
points = report["comparison"]["compare_points_compared"]
wall = report["resources"]["wall_s"]
print(f"{report['verdict'].lower()}, {points} points, {wall:.1f} s")
EOF
)

case $status in
  0) meaning="proved" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="netlist refused" ;;
  4) meaning="job or reference refused" ;;
  124) meaning="timed out" ;;
  *) meaning="did not run" ;;
esac

if [ "$status" -eq 0 ] && grep -q 'Verdict: EQUIVALENT' "$work/run.log"; then
  echo "equiv: $level PASS, $summary, $netlist"
  exit 0
fi
grep -m 1 'Verdict:' "$work/run.log" | cut -c1-300 || tail -5 "$work/run.log"
echo "equiv: $level FAIL ($meaning, exit $status), $summary, log $work/eqcheck.log"
exit $(( status == 0 ? 1 : status ))
