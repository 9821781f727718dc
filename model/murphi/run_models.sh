#!/usr/bin/env bash
# Builds and runs the Murphi protocol models (usage: run_models.sh BUILD_DIR)
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:?build folder}
threads=4
limit=300
memory=$((8 * 1024 * 1024))
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"
failures=0

for tool in rumur gcc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found (apt-get install -y rumur gcc)" | tee -a "$summary"
        exit 1
    fi
done

deadlock='liveness property "every request completes" violated|no progress with nothing outstanding'

# name | model | constant overrides | expected result (pass, or a pattern the error must match)
runs=(
"messages|pte_messages|-|pass"
"messages_reset|pte_messages|CORE_RESET=true|persisted write lost"
"messages_error_order|pte_messages|ERROR_ORDER=false|host read answered ahead of an earlier read of its ID"
"messages_wb_inflight|pte_messages|KEEP_WB_INFLIGHT=false|fill wrote a frame before its writeback read it"
"pipeline|pte_pipeline|-|pass"
"pipeline_liveness|pte_pipeline|REQUESTS=2 CHECK_LIVENESS=true|pass"
"case_a|pte_pipeline|WORKLOAD=1 REQUESTS=2 OVERLAP_HOLD=false CHECK_LIVENESS=true|pass"
"case_a_plan|pte_pipeline|WORKLOAD=1 REQUESTS=2 OVERLAP_HOLD=false PERSIST_HOLD=false CHECK_LIVENESS=true|$deadlock"
"case_b|pte_pipeline|WORKLOAD=2 REQUESTS=5 ENTRIES=6 PARK_SLOTS=3 CHECK_LIVENESS=true|pass"
"case_b_plan|pte_pipeline|WORKLOAD=2 REQUESTS=5 ENTRIES=6 PARK_SLOTS=3 SET_HOLD=false SET_HOLD_PIPELINE=false CHECK_LIVENESS=true|$deadlock"
"case_b_pipeline|pte_pipeline|WORKLOAD=2 REQUESTS=5 ENTRIES=6 PARK_SLOTS=3 SET_HOLD_PIPELINE=false CHECK_LIVENESS=true|$deadlock"
"overlap|pte_pipeline|WORKLOAD=3 REQUESTS=2 PARK_SLOTS=3 CHECK_LIVENESS=true|pass"
"overlap_plan|pte_pipeline|WORKLOAD=3 REQUESTS=2 PARK_SLOTS=3 OVERLAP_HOLD=false CHECK_LIVENESS=true|$deadlock"
"write_head|pte_pipeline|WORKLOAD=4 REQUESTS=3 PARK_SLOTS=3 CHECK_LIVENESS=true|pass"
"write_head_plan|pte_pipeline|WORKLOAD=4 REQUESTS=3 PARK_SLOTS=3 W_HEAD_HOLD=false CHECK_LIVENESS=true|$deadlock"
"power_loss|pte_power_loss|-|pass"
"power_loss_plan|pte_power_loss|REQUESTS=2 VICTIM_HOLD=false|rebuild maps a page to two ways"
"power_loss_reads|pte_power_loss|REQUESTS=2 VICTIM_HOLD=false TABLE_CHECKS=false|a frame holds at most one page"
"power_loss_abort|pte_power_loss|WAYS=3 PAGES=4 ABORT_CLEAR=false|rebuild maps a page to two ways"
"power_fill_clear|pte_power_loss|REQUESTS=2 CLEAR_BEFORE_FILL=false|valid table entry without a whole copy"
"power_fill_record|pte_power_loss|REQUESTS=2 RECORD_AFTER_FILL=false|valid table entry without a whole copy"
"power_record_done|pte_power_loss|REQUESTS=2 DONE_AFTER_RECORD=false|durable write lost"
"power_wb_flash|pte_power_loss|REQUESTS=2 WRITEBACK_BEFORE_FILL=false|durable write lost"
"power_wb_clear|pte_power_loss|REQUESTS=2 WRITEBACK_CLEARS=false|rebuild maps a page to two ways"
"power_wb_failed|pte_power_loss|REQUESTS=2 FAILED_KEEPS_FRAME=false|durable write lost"
)

printf '%-22s %-10s %12s %8s  %s\n' run result states seconds detail | tee -a "$summary"

for entry in "${runs[@]}"; do
    IFS='|' read -r name model overrides expect <<< "$entry"
    dir="$out/$name"
    mkdir -p "$dir"
    cp "$here/$model.m" "$dir/model.m"

    # constant overrides; a name that is not in the model is an error
    result=""
    if [ "$overrides" != "-" ]; then
        for pair in $overrides; do
            key=${pair%%=*}
            value=${pair#*=}
            if ! grep -q "^  $key: .*;" "$dir/model.m"; then
                result="FAIL"
                detail="no constant $key in $model.m"
            fi
            sed -i "s/^  $key: .*;/  $key: $value;/" "$dir/model.m"
        done
    fi

    # The power loss model ends its workload in a rule that can always fire, so any
    # other state without a rule to fire is a deadlock.
    stuck=off
    [ "$model" = pte_power_loss ] && stuck=stuck

    if [ -z "$result" ]; then
        if ! rumur --deadlock-detection "$stuck" --threads "$threads" --output "$dir/model.c" "$dir/model.m" > "$dir/rumur.log" 2>&1; then
            result="FAIL"
            detail="rumur failed, see $dir/rumur.log"
        elif ! gcc -std=c11 -O2 -mcx16 -o "$dir/verifier" "$dir/model.c" -lpthread > "$dir/gcc.log" 2>&1; then
            result="FAIL"
            detail="gcc failed, see $dir/gcc.log"
        fi
    fi

    states="-"
    seconds="-"
    if [ -z "$result" ]; then
        start=$(date +%s)
        ( ulimit -v "$memory"; timeout "$limit" "$dir/verifier" ) > "$dir/verifier.log" 2>&1
        status=$?
        seconds=$(( $(date +%s) - start ))
        states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/verifier.log" | tail -1)
        [ -n "$states" ] || states="-"
        error=$(grep -E -m1 'Assertion failed|[Ii]nvariant .* failed|liveness property .* violated|deadlock|read of undefined|runtime error|[Oo]ut of memory' "$dir/verifier.log")

        if [ "$status" -eq 124 ]; then
            result="FAIL"
            detail="time-out after $limit s"
        elif [ "$expect" = "pass" ]; then
            if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/verifier.log"; then
                result="pass"
                detail="no error"
            else
                result="FAIL"
                detail="${error:-exit status $status}"
            fi
        else
            if [ "$status" -ne 0 ] && [ -n "$error" ] && echo "$error" | grep -E -q "$expect"; then
                result="found"
                detail="expected: $(echo "$error" | sed 's/^[[:space:]]*//; s/^.*m:[0-9.-]*: //')"
            else
                result="FAIL"
                detail="expected an error matching '$expect', got: ${error:-none}"
            fi
        fi
    fi

    [ "$result" = "FAIL" ] && failures=$((failures + 1))
    printf '%-22s %-10s %12s %8s  %s\n' "$name" "$result" "$states" "$seconds" "$detail" | tee -a "$summary"
done

if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) failed" | tee -a "$summary"
    exit 1
fi
echo "model: every run gave its expected result" | tee -a "$summary"
