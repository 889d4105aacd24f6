#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# Accept SIGNOFF OPEN or PARTIAL, never FAIL or ERROR
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local verdict
    verdict=$(tail -n 1 "$log")
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) echo "verdict: $verdict"; return 1 ;;
    esac
}

mkdir -p build/ci

step lock-design-bench-top signoff_step build/ci/top_function.log \
    run signoff/cae_top.toml --only lock,design,bench --out build/signoff/ci_top_function
step lock-design-tile signoff_step build/ci/tile_function.log \
    run signoff/cae_tile.toml --only lock,design --out build/signoff/ci_tile_function
step tile-global-placement make tile-gpl-check
step early-tile signoff_step build/ci/tile_early.log \
    run signoff/cae_tile.toml --early build/cae_tile/3_3_place_gp.odb --out build/signoff/ci_tile_early
step top-synthesis make top-synth
step early-top signoff_step build/ci/top_early.log \
    run signoff/cae_top.toml --early build/cae_top/1_synth.v --out build/signoff/ci_top_early
step floorplan-scan-targets make check-floorplan-tile

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
