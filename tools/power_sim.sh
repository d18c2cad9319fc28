#!/usr/bin/env bash
# ============================================================================
# power_sim.sh
# Bench run on the netlists with activity in Poppy
# ============================================================================
#
# Usage: tools/power_sim.sh FOLDER RUN TEST FROM_NS TO_NS NETLIST...
# RUN names the files written, TEST is the bench's +test. FROM_NS TO_NS of
# "steady" take the steady part that the workload prints, numbers give a
# quiet window that must lie after the case's last activity. CHECK_MODELS
# lists the kit's models, CHECK_BENCH the bench sources, CHECK_PERIOD the
# clk period in ns and CHECK_PLUSARGS further plusargs of every run.

set -uo pipefail

out=$1
name=$2
test=$3
from_ns=$4
to_ns=$5
shift 5
: "${CHECK_MODELS:?CHECK_MODELS is not set}"
: "${CHECK_BENCH:?CHECK_BENCH is not set}"
period=${CHECK_PERIOD:-8}
mkdir -p "$out"
rm -f "$out/$name.saif" "$out/$name.window" "$out/$name.run"

# The netlist starts from a random two-state value, as the sign-off gate
# simulation does, because a four-state start leaves unread SR bits unknown
# in the masked-register test of the idle case.
# shellcheck disable=SC2086
run() {
  poppy sim -nospecify --threads 4 --two-state=random:1 --two-state-module pea_slice \
    --top pea_slice_tb $CHECK_MODELS "$@" $CHECK_BENCH \
    +test="$test" +period_ns="$period" ${CHECK_PLUSARGS:-}
}

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
start=$SECONDS
run "$@" > "$out/$name.log" 2>&1
whole_seconds=$(( SECONDS - start ))
if ! tail -1 "$out/$name.log" | grep -q "BENCH PASS" || grep -q "BENCH FAIL" "$out/$name.log"; then
  echo "power: bench run $test FAIL on the netlists"
  tail -5 "$out/$name.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
if [ "$from_ns" = steady ]; then
  read -r first last < <(sed -n 's/^NOTE .*steady part from cycle \([0-9]*\) to \([0-9]*\)$/\1 \2/p' "$out/$name.log")
  if [ -z "${first:-}" ]; then
    echo "power: bench run $test printed no steady part"
    exit 1
  fi
  # The period need not be a whole number of ns (7.4 ns at 135 MHz)
  from_ns=$(awk -v cycle="$first" -v period="$period" 'BEGIN { printf "%d", cycle * period + 0.5 }')
  to_ns=$(awk -v cycle="$last" -v period="$period" 'BEGIN { printf "%d", cycle * period + 0.5 }')
else
  # Quiet part: from the last note of the case to the note that closes it
  read -r busy closing < <(awk '
    /^NOTE +[0-9.]+ ns case / {
      time = $2 + 0
      if ($0 ~ /frames sent/) { closing = time; exit }
      busy = time
    }
    END { if (closing != "") printf "%d %d\n", busy, closing }' "$out/$name.log")
  if [ -z "${closing:-}" ]; then
    echo "power: bench run $test printed no closing note"
    exit 1
  fi
  if [ "$from_ns" -lt "$busy" ] || [ "$to_ns" -gt "$closing" ]; then
    echo "power: window $from_ns to $to_ns ns of $test is not inside its quiet part, $busy to $closing ns"
    exit 1
  fi
fi
echo "$from_ns $to_ns" > "$out/$name.window"

# ----------------------------------------------------------------------------
# Activity over the window
# ----------------------------------------------------------------------------
# The run is cut at the end of the window, so the simulator ends it with a
# time-out and exit 1. Times are given in ticks of the finest precision of
# the sources, which is 1 ps.
ticks=1000
start=$SECONDS
run "$@" --activity "$out/$name.saif" --activity-scope pea_slice_tb.dut \
  --activity-from $(( from_ns * ticks )) -timeout $(( to_ns * ticks )) > "$out/${name}_activity.log" 2>&1
activity_seconds=$(( SECONDS - start ))
if [ ! -s "$out/$name.saif" ]; then
  echo "power: no activity written for $test"
  tail -5 "$out/${name}_activity.log"
  exit 1
fi

# The second run must repeat the first up to the cut, so that the figures
# of the whole run and the activity describe one run.
if ! cmp -s <(grep '^NOTE' "$out/${name}_activity.log") \
            <(grep '^NOTE' "$out/$name.log" | head -n "$(grep -c '^NOTE' "$out/${name}_activity.log")"); then
  echo "power: the activity run of $test differs from its whole run"
  exit 1
fi

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
{
  echo "test $test"
  echo "window $from_ns $to_ns"
  echo "seconds $whole_seconds $activity_seconds"
  for netlist in "$@"; do
    echo "netlist $netlist $(sha1sum < "$netlist" | cut -c1-8)"
  done
} > "$out/$name.run"
echo "power: $test pass on the netlists, activity from $from_ns to $to_ns ns"
