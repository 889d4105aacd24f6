#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

# Run one step, log it and record its outcome
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$log" 2>&1; then
        echo "$name passed" >> "$results"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "$name failed" >> "$results"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log"
    fi
}

# Accept SIGNOFF OPEN or PARTIAL, never FAIL or ERROR
verdict() {
    signoff "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
}

# Function checks of every level
function_checks() {
    step top-function verdict run signoff/cae_top.toml -j 8 \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
    step tile-function verdict run signoff/cae_tile.toml -j 8 \
        --only lock,design,bench,coverage --out build/signoff/ci_tile_function
}

# Flow through global placement, with its own checks
flow_checks() {
    step tile-global-placement make tile-gpl-check
    step tile-early verdict run signoff/cae_tile.toml -j 6 \
        --early build/cae_tile/3_1_global_place.odb --out build/signoff/ci_tile_early
    step tile-floorplan-targets make check-floorplan-tile
    step top-synthesis make top-synth
    step top-early verdict run signoff/cae_top.toml -j 6 \
        --early build/cae_top/1_synth.v --out build/signoff/ci_top_early
    step reset-xcheck make xcheck
    step reset-skew make bench-skew THREADS=4
}

# Run both groups side by side
function_checks &
function_pid=$!
flow_checks &
flow_pid=$!
wait $function_pid
wait $flow_pid

# Summarize
passed=$(grep -c " passed$" "$results")
failed=$(grep -c " failed$" "$results")
grep " failed$" "$results" | sed 's/^/ci: failed step /'
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
