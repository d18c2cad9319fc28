#!/usr/bin/env bash
# ============================================================================
# power_sim.sh
# Bench run on the netlists with activity in Poppy
# ============================================================================
#
# Usage: tools/power_sim.sh FOLDER TEST FROM_NS TO_NS NETLIST...
# FROM_NS TO_NS of "steady" take the steady part that the workload prints.
# CHECK_MODELS lists the kit's models, CHECK_BENCH the bench sources and
# CHECK_PERIOD the clk period in ns.

set -uo pipefail

out=$1
test=$2
from_ns=$3
to_ns=$4
shift 4
: "${CHECK_MODELS:?CHECK_MODELS is not set}"
: "${CHECK_BENCH:?CHECK_BENCH is not set}"
period=${CHECK_PERIOD:-8}
mkdir -p "$out"

# The netlist starts from a random two-state value, as the sign-off gate
# simulation does, because a four-state start leaves unread SR bits unknown
# in the masked-register test of the idle case.
# shellcheck disable=SC2086
run() {
  poppy sim -nospecify --threads 4 --two-state=random:1 --two-state-module pea_slice \
    --top pea_slice_tb $CHECK_MODELS "$@" $CHECK_BENCH \
    +test="$test" +period_ns="$period"
}

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
run "$@" > "$out/$test.log" 2>&1
if ! tail -1 "$out/$test.log" | grep -q "BENCH PASS" || grep -q "BENCH FAIL" "$out/$test.log"; then
  echo "power: bench run $test FAIL on the netlists"
  tail -5 "$out/$test.log"
  exit 1
fi

if [ "$from_ns" = steady ]; then
  read -r first last < <(sed -n 's/^NOTE .*steady part from cycle \([0-9]*\) to \([0-9]*\)$/\1 \2/p' "$out/$test.log")
  if [ -z "${first:-}" ]; then
    echo "power: bench run $test printed no steady part"
    exit 1
  fi
  from_ns=$(( first * period ))
  to_ns=$(( last * period ))
fi
echo "$from_ns $to_ns" > "$out/$test.window"

# ----------------------------------------------------------------------------
# Activity over the window
# ----------------------------------------------------------------------------
# The run is cut at the end of the window, so the simulator ends it with a
# time-out and exit 1. Times are given in ticks of the finest precision of
# the sources, which is 1 ps.
ticks=1000
run "$@" --activity "$out/$test.saif" --activity-scope pea_slice_tb.dut \
  --activity-from $(( from_ns * ticks )) -timeout $(( to_ns * ticks )) > "$out/${test}_activity.log" 2>&1
if [ ! -s "$out/$test.saif" ]; then
  echo "power: no activity written for $test"
  tail -5 "$out/${test}_activity.log"
  exit 1
fi
echo "power: $test pass on the netlists, activity from $from_ns to $to_ns ns"
