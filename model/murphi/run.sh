#!/usr/bin/env bash
# Protocol model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$work"

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }
cc=${CC:-cc}
failures=0

# Build a variant of a model with some constants flipped, then check it.
# expect is "pass" or a pattern that the error report must match. Runs
# that must fail use one thread, so that the search is breadth-first and
# the counterexample is the same shortest one each time, unless
# CHECK_THREADS is set for the call.
check() {
    local name=$1 model=$2 expect=$3
    shift 3
    local jobs=$threads
    [ "$expect" = pass ] || jobs=${CHECK_THREADS:-1}
    local source=$work/$name.m
    cp "$here/$model.m" "$source"
    for setting in "$@"; do
        local constant=${setting%%=*} value=${setting#*=}
        if ! grep -Eq "^  $constant +: (true|false);" "$source"; then
            echo "FAIL $name: constant $constant not found in $model.m"
            failures=$((failures + 1))
            return
        fi
        sed -E -i "s/^(  $constant +: )(true|false);/\1$value;/" "$source"
    done

    echo "model $name: generating and compiling"
    if ! rumur --threads "$jobs" --output "$work/$name.c" "$source" >"$work/$name.gen.log" 2>&1; then
        echo "FAIL $name: rumur could not generate the verifier (see $work/$name.gen.log)"
        failures=$((failures + 1))
        return
    fi
    if ! "$cc" -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1; then
        echo "FAIL $name: verifier did not compile (see $work/$name.cc.log)"
        failures=$((failures + 1))
        return
    fi

    echo "model $name: checking (limit ${limit}s, $jobs threads)"
    local start=$SECONDS status
    timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
    status=$?
    local elapsed=$((SECONDS - start))
    local explored
    explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1)
    local found
    found=$(grep -A2 -E 'error trace for|liveness property .* violated' "$work/$name.log" \
        | grep -Ev 'error trace for|^\s*$' | head -1 | sed -E 's/^\s+//; s/^Assertion failed: [^:]*:[^:]*: //')
    grep -E 'cover ".*" not hit' "$work/$name.log" | sed -E "s/^\s+/  $name: /"

    if [ $status -eq 124 ]; then
        echo "FAIL $name: no result within ${limit}s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
            echo "PASS $name: $explored in ${elapsed}s"
        else
            echo "FAIL $name: ${found:-exit status $status} ($explored in ${elapsed}s, log $work/$name.log)"
            failures=$((failures + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -Eq "$expect" "$work/$name.log"; then
            echo "PASS $name: caught as expected, \"$found\" after $explored in ${elapsed}s"
        else
            echo "FAIL $name: expected \"$expect\", got \"${found:-no error}\" (exit $status)"
            failures=$((failures + 1))
        fi
    fi
}

# design as specified
check messages ste_messages pass
check bank_pipeline ste_bank_pipeline pass

# first plan and each hazard alone, which must be caught
check messages_plan ste_messages "not hashed|taken by its successor" \
    FIX_A=false FIX_B=false FIX_C=false FIX_D=false
check messages_shared_key_slot ste_messages "written over a transcript block that is not hashed" FIX_A=false
check messages_whole_beat_wait ste_messages "deadlock" FIX_B=false
check messages_no_discard ste_messages "result of an ended handshake taken by its successor" FIX_C=false
check messages_direct_verdict ste_messages "verdict queue overflow" FIX_D=false
check bank_no_hold ste_bank_pipeline "lookup hit differs|single-port" MUTANT_NO_HOLD=true

# each hazard of the remove alone, which must be caught
check bank_remove_no_clear ste_bank_pipeline "lookup hit differs|idle bank holds" MUTANT_REMOVE_NO_CLEAR=true
check bank_remove_beside ste_bank_pipeline "idle bank holds the reference tag word" \
    MUTANT_REMOVE_BESIDE=true
check bank_remove_no_stall ste_bank_pipeline "remove written within its bound" MUTANT_REMOVE_NO_STALL=true
check bank_remove_no_hold ste_bank_pipeline "lookup hit differs|single-port" MUTANT_REMOVE_NO_HOLD=true
check bank_remove_data ste_bank_pipeline "idle bank holds the reference data words" MUTANT_REMOVE_DATA=true
check bank_remove_early_done ste_bank_pipeline "remove done before its tag word was written" \
    MUTANT_REMOVE_EARLY_DONE=true
check bank_remove_early_take ste_bank_pipeline "remove taken before the fourth edge" \
    MUTANT_REMOVE_EARLY_TAKE=true

# release 1.2, whose ports keep taking IDENTITY messages while a remove waits.
# Its counterexample lies deep, so the search runs on every thread and its
# trace can differ from run to run.
CHECK_THREADS=$threads check bank_release_1_2 ste_bank_pipeline "remove written within its bound" \
    HOLD_FOR_REMOVE=false

if [ $failures -ne 0 ]; then
    echo "MODEL FAIL: $failures run(s) failed"
    exit 1
fi
echo "MODEL PASS"
