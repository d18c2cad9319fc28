#!/usr/bin/env bash
# ============================================================================
# steps.sh
# Runs the steps of a make target one after the other, each in a make call
# of its own with -k, keeps going past a failed check, and ends with a
# summary
# ============================================================================
#
# usage: steps.sh NAME STEP...
#
# Environment:
#   MAKE            the make that runs each step (the caller's $(MAKE))
#   STEPS_DIR       folder for the step logs and the summary
#   STEPS_BUILD     steps that build what the later steps read: after one of
#                   them fails, the later steps are not run, and each counts
#                   as a failure
#
# Each step's output goes to the terminal and to STEPS_DIR/NN_STEP.log. A
# step that runs the sign-off command shows its verdict line in the summary.
# Steps joined by '+' (A+B+C) run side by side, each in its own make call
# with its own log and summary line, and the next step starts once all of
# them have ended. Their output goes to their logs only.
# A failed step fails the target: no list excuses a step, and a check that
# allows a known difference names it, with its bound, in its own items.
# Exit status: 0 when every step passed, 1 when a step failed or was not
# run, 2 on a wrong call.

set -u -o pipefail

name=${1:?usage: steps.sh NAME STEP...}
shift
[ $# -gt 0 ] || { echo "steps: $name names no step" >&2; exit 2; }

make_cmd=${MAKE:-make}
dir=${STEPS_DIR:-build/steps/$name}
build_steps=" ${STEPS_BUILD:-} "

mkdir -p "$dir" || exit 2
rm -f "$dir"/*.log "$dir"/*.log.status "$dir"/*.log.end "$dir"/summary.txt

fmt_time() { printf '%dm%02ds' $(($1 / 60)) $(($1 % 60)); }

declare -a lines
passed=0; failed=0; skipped=0
blocked=""
start_all=$(date +%s)
n=0

# Summary line of one ended step: $1 number, $2 step, $3 status, $4 time,
# $5 log
record_step() {
    local n=$1 step=$2 status=$3 t=$4 log=$5 verdict extra
    # The verdict line up to the list of checks that were not run
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1 | sed 's/; not run: .*//')
    extra=${verdict:+  $verdict}
    echo "steps: $name: $step ended with status $status after $t"
    if [ "$status" -eq 0 ]; then
        lines+=("$(printf '%2d %-22s pass     %8s%s' "$n" "$step" "$t" "$extra")")
        passed=$((passed + 1))
    else
        lines+=("$(printf '%2d %-22s FAIL     %8s%s' "$n" "$step" "$t" "$extra")")
        failed=$((failed + 1))
        case "$build_steps" in *" $step "*) blocked=$step ;; esac
    fi
}

for group in "$@"; do
    IFS=+ read -r -a parts <<< "$group"
    if [ -n "$blocked" ]; then
        for step in "${parts[@]}"; do
            n=$((n + 1))
            log=$(printf '%s/%02d_%s.log' "$dir" "$n" "$step")
            echo "steps: $name: $step not run, because $blocked failed" | tee "$log"
            lines+=("$(printf '%2d %-22s NOT RUN  (%s failed)' "$n" "$step" "$blocked")")
            skipped=$((skipped + 1))
        done
        continue
    fi
    if [ ${#parts[@]} -eq 1 ]; then
        step=${parts[0]}
        n=$((n + 1))
        log=$(printf '%s/%02d_%s.log' "$dir" "$n" "$step")
        echo "steps: $name: $step started $(date -u +%H:%M:%S)"
        t0=$(date +%s)
        # -k: every part of a step runs, such as each corner of a check
        "$make_cmd" --no-print-directory -k "$step" 2>&1 | tee "$log"
        status=${PIPESTATUS[0]}
        record_step $n "$step" $status "$(fmt_time $(( $(date +%s) - t0 )))" "$log"
        continue
    fi
    declare -a numbers=() pids=() logs=()
    t0=$(date +%s)
    for step in "${parts[@]}"; do
        n=$((n + 1))
        log=$(printf '%s/%02d_%s.log' "$dir" "$n" "$step")
        echo "steps: $name: $step started $(date -u +%H:%M:%S), beside the others of its group (log $log)"
        { "$make_cmd" --no-print-directory -k "$step" > "$log" 2>&1; echo $? > "$log.status"
          date +%s > "$log.end"; } &
        pids+=($!); numbers+=($n); logs+=("$log")
    done
    wait "${pids[@]}"
    for i in "${!parts[@]}"; do
        status=$(cat "${logs[$i]}.status" 2>/dev/null || echo 2)
        end=$(cat "${logs[$i]}.end" 2>/dev/null || date +%s)
        rm -f "${logs[$i]}.status" "${logs[$i]}.end"
        grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "${logs[$i]}" | tail -1 || true
        record_step "${numbers[$i]}" "${parts[$i]}" "$status" "$(fmt_time $(( end - t0 )))" "${logs[$i]}"
    done
done

total=$(fmt_time $(( $(date +%s) - start_all )))
{
    echo "steps: $name summary, $n steps in $total (logs in $dir)"
    for line in "${lines[@]}"; do echo "steps:   $line"; done
    echo "steps: $name: $passed passed, $failed failed, $skipped not run"
    if [ $failed -eq 0 ] && [ $skipped -eq 0 ]; then
        echo "steps: $name: pass"
    else
        echo "steps: $name: FAIL"
    fi
} | tee "$dir/summary.txt"

[ $failed -eq 0 ] && [ $skipped -eq 0 ]
