#!/usr/bin/env bash
# Builds and runs the Murphi model of the prefetch entries (usage: run_prefetch_model.sh BUILD_DIR)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
model="$root/model/murphi/pte_prefetch.m"
out=${1:?build folder}
threads=4
limit=300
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

# name | constant set to false | expected result (pass, or a pattern the error must match)
runs=(
"prefetch|-|pass"
"no_merge|MERGE_PROBES|pass"
"probe_skips_writeback|PROBE_WB_CHECK|returns stale data"
"hit_parks|HIT_NEVER_PARKS|dropped prefetch entry had parked requests"
)

printf '%-24s %-8s %10s  %s\n' run result states detail | tee -a "$summary"

for entry in "${runs[@]}"; do
    IFS='|' read -r name constant expect <<< "$entry"
    dir="$out/$name"
    mkdir -p "$dir"
    cp "$model" "$dir/model.m"
    result=""
    detail=""

    if [ "$constant" != "-" ]; then
        if ! grep -q "^  $constant: true;" "$dir/model.m"; then
            result="FAIL"
            detail="no constant $constant in the model"
        fi
        sed -i "s/^  $constant: true;/  $constant: false;/" "$dir/model.m"
    fi

    if [ -z "$result" ]; then
        if ! rumur --deadlock-detection off --threads "$threads" --output "$dir/model.c" "$dir/model.m" > "$dir/rumur.log" 2>&1; then
            result="FAIL"
            detail="rumur failed, see $dir/rumur.log"
        elif ! gcc -std=c11 -O2 -mcx16 -o "$dir/verifier" "$dir/model.c" -lpthread > "$dir/gcc.log" 2>&1; then
            result="FAIL"
            detail="gcc failed, see $dir/gcc.log"
        fi
    fi

    states="-"
    if [ -z "$result" ]; then
        timeout "$limit" "$dir/verifier" > "$dir/verifier.log" 2>&1
        status=$?
        states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/verifier.log" | tail -1)
        [ -n "$states" ] || states="-"
        error=$(grep -E -m1 'Assertion failed|Invariant .* failed|read of undefined|runtime error' "$dir/verifier.log")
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
        elif [ "$status" -ne 0 ] && [ -n "$error" ] && echo "$error" | grep -E -q "$expect"; then
            result="found"
            detail="expected: $(echo "$error" | sed 's/^[[:space:]]*//; s/^.*m:[0-9.-]*: //')"
        else
            result="FAIL"
            detail="expected an error matching '$expect', got: ${error:-none}"
        fi
    fi

    [ "$result" = "FAIL" ] && failures=$((failures + 1))
    printf '%-24s %-8s %10s  %s\n' "$name" "$result" "$states" "$detail" | tee -a "$summary"
done

if [ "$failures" -ne 0 ]; then
    echo "prefetch model: $failures run(s) failed" | tee -a "$summary"
    exit 1
fi
echo "prefetch model: every run gave its expected result" | tee -a "$summary"
