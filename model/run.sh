#!/bin/sh
# ============================================================================
# run.sh -- build and check the Murphi models
# ============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
threads=4
limit=300
mkdir -p "$out"

# check NAME SOURCE EXPECT [CONSTANT VALUE]...
# EXPECT is "pass", or an extended regular expression that the first error
# of a variant must match.
check() {
    name=$1
    source=$2
    expect=$3
    shift 3

    # configuration
    cp "$source" "$out/$name.m"
    while [ $# -gt 0 ]; do
        sed "s/^\(  $1 *:\) *[a-z0-9]*;/\1 $2;/" "$out/$name.m" > "$out/$name.tmp"
        mv "$out/$name.tmp" "$out/$name.m"
        if ! grep -q "^  $1 *: $2;" "$out/$name.m"; then
            echo "FAIL $name: constant $1 not found"
            exit 1
        fi
        shift 2
    done

    # build
    rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m"
    cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"

    # run
    status=0
    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep 'rules fired in' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: did not finish within $limit s"
        exit 1
    fi

    if [ "$expect" = pass ]; then
        if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
            echo "FAIL $name: see $out/$name.log"
            grep -A 2 'error trace for the error' "$out/$name.log" | tail -n 1
            exit 1
        fi
        echo "PASS $name: $summary ($seconds s)"
    else
        first=$(grep -A 2 'error trace for the error' "$out/$name.log" | sed -n 3p |
            sed 's/^[[:space:]]*//; s/[^ ]*\.m:[0-9.-]*: //')
        if [ "$status" -eq 0 ] || ! echo "$first" | grep -Eq "$expect"; then
            echo "FAIL $name: expected a counterexample matching '$expect'"
            echo "$first"
            exit 1
        fi
        echo "FOUND $name: $first ($seconds s)"
    fi
}

# session-state pipeline
check session_pipeline "$here/session_pipeline.m" pass
check session_pipeline_no_bypass "$here/session_pipeline.m" \
    'undefined value in word|lost update|window check result' \
    BYPASS false
check session_pipeline_flags_at_issue "$here/session_pipeline.m" \
    'window check result|lost flag update' \
    FLAGS_AT_ISSUE true

# message protocol, with a core reset, then with close and open
check session_protocol "$here/session_protocol.m" pass
check session_protocol_close "$here/session_protocol.m" pass \
    RESETS 0 CLOSE true

# protocol defects that the checks must find
check session_protocol_end_at_error "$here/session_protocol.m" \
    'report taken by another task|notice for another task|slot reused' \
    END_AT_ERROR true
check session_protocol_stop_at_error "$here/session_protocol.m" \
    'deadlock|liveness' \
    STOP_AT_ERROR true
check session_protocol_free_at_response "$here/session_protocol.m" \
    'slot reused|notice taken for a slot that moved on|notice for another task' \
    FREE_AT_RESPONSE true
check session_protocol_no_epoch_check "$here/session_protocol.m" \
    'taken by another task' \
    EPOCH_CHECK false
check session_protocol_epoch_wrap "$here/session_protocol.m" \
    'slot reused|taken by another task' \
    RESETS 2
