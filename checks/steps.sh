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
#   STEPS_PENDING   step=row pairs: a failure of the step is listed when
#                   tb/pending holds a row with that key
#   PENDING_FILE    default tb/pending
#
# Each step's output goes to the terminal and to STEPS_DIR/NN_STEP.log. A
# step that runs the sign-off command shows its verdict line in the summary.
# Steps joined by '+' (A+B+C) run side by side, each in its own make call
# with its own log and summary line, and the next step starts once all of
# them have ended. Their output goes to their logs only.
# Exit status: 0 when every step passed or failed with its row listed, 1
# when a step failed without a listed row, was not run, or passed while a
# row lists it (the row must then be removed), 2 on a wrong call.

set -u -o pipefail

name=${1:?usage: steps.sh NAME STEP...}
shift
[ $# -gt 0 ] || { echo "steps: $name names no step" >&2; exit 2; }

make_cmd=${MAKE:-make}
dir=${STEPS_DIR:-build/steps/$name}
pending_file=${PENDING_FILE:-tb/pending}
build_steps=" ${STEPS_BUILD:-} "

mkdir -p "$dir" || exit 2
rm -f "$dir"/*.log "$dir"/*.log.status "$dir"/*.log.end "$dir"/summary.txt

# The pending row that lists a step's failure, or nothing
pending_key() {
    local pair
    for pair in ${STEPS_PENDING:-}; do
        if [ "${pair%%=*}" = "$1" ]; then echo "${pair#*=}"; return; fi
    done
}

# Whether tb/pending holds a row with this key
row_listed() {
    [ -f "$pending_file" ] || return 1
    awk -v key="$1" '!/^[[:space:]]*(#|$)/ && $1 == key { found = 1 } END { exit !found }' "$pending_file"
}

fmt_time() { printf '%dm%02ds' $(($1 / 60)) $(($1 % 60)); }

declare -a lines
passed=0; listed=0; unlisted=0; skipped=0; stale=0
blocked=""
start_all=$(date +%s)
n=0

# Summary line of one ended step: $1 number, $2 step, $3 status, $4 time,
# $5 log
record_step() {
    local n=$1 step=$2 status=$3 t=$4 log=$5 verdict extra key
    # The verdict line up to the list of checks that were not run
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1 | sed 's/; not run: .*//')
    extra=${verdict:+  $verdict}
    key=$(pending_key "$step")
    echo "steps: $name: $step ended with status $status after $t"
    if [ "$status" -eq 0 ]; then
        if [ -n "$key" ] && row_listed "$key"; then
            lines+=("$(printf '%2d %-22s PASS     %8s  but %s is listed in %s: remove the row%s' "$n" "$step" "$t" "$key" "$pending_file" "$extra")")
            stale=$((stale + 1))
        else
            lines+=("$(printf '%2d %-22s pass     %8s%s' "$n" "$step" "$t" "$extra")")
            passed=$((passed + 1))
        fi
    elif [ -n "$key" ] && row_listed "$key"; then
        lines+=("$(printf '%2d %-22s FAIL     %8s  listed in %s as %s%s' "$n" "$step" "$t" "$pending_file" "$key" "$extra")")
        listed=$((listed + 1))
    else
        lines+=("$(printf '%2d %-22s FAIL     %8s  not listed%s' "$n" "$step" "$t" "$extra")")
        unlisted=$((unlisted + 1))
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
    echo "steps: $name: $passed passed, $listed failed and listed, $unlisted failed and not listed, $skipped not run, $stale listed but passing"
    if [ $unlisted -eq 0 ] && [ $skipped -eq 0 ] && [ $stale -eq 0 ]; then
        if [ $listed -eq 0 ]; then
            echo "steps: $name: pass"
        else
            echo "steps: $name: pass with $listed listed failure(s), see $pending_file"
        fi
    else
        echo "steps: $name: FAIL"
    fi
} | tee "$dir/summary.txt"

[ $unlisted -eq 0 ] && [ $skipped -eq 0 ] && [ $stale -eq 0 ]
