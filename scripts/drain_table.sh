#!/usr/bin/env bash
# Drain latency table
# Usage: scripts/drain_table.sh [BENCH_BINARY]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "drain_table: FAIL $*"
    exit 1
}

bench=${1:-build/bench/Vcae_tb}
out=${DRAIN_TABLE_DIR:-build/drain_table}
[ -x "$bench" ] || fail "$bench is missing, build it with make bench"
command -v timeout >/dev/null || fail "timeout is not installed"
mkdir -p "$out"
log=$out/drain.log

# Run the drain test at the core period
echo "drain_table: running $bench +test=drain"
timeout 600 "$bench" +test=drain +period_ns=0.941 > "$log" 2>&1
status=$?
[ $status -eq 0 ] || fail "the testbench stopped with status $status, see $log"
grep -q "^BENCH PASS$" "$log" || fail "the drain run did not pass, see $log"

# Read one line for each tile
declare -A latency drains smallest
while read -r line; do
    if [[ $line =~ ^drain\ latency\ tile\ ([0-9]+):\ ([0-9]+)\ cycles\ \(([0-9]+)\ drains,\ smallest\ ([0-9]+)\)$ ]]; then
        tile=${BASH_REMATCH[1]}
        [ -z "${latency[$tile]:-}" ] || fail "tile $tile is reported twice"
        latency[$tile]=${BASH_REMATCH[2]}
        drains[$tile]=${BASH_REMATCH[3]}
        smallest[$tile]=${BASH_REMATCH[4]}
    elif [[ $line =~ ^drain\ latency ]]; then
        fail "line not read: $line"
    fi
done < "$log"

for tile in $(seq 0 15); do
    [ -n "${latency[$tile]:-}" ] || fail "tile $tile is missing from $log"
done
[ ${#latency[@]} -eq 16 ] || fail "${#latency[@]} tiles reported, 16 expected"

# Compare with the testbench's own figures
largest=$(printf '%s\n' "${latency[@]}" | sort -n | tail -n 1)
least=$(printf '%s\n' "${latency[@]}" | sort -n | head -n 1)
reported=$(sed -n 's/^FIGURE drain_cycles \([0-9][0-9]*\)$/\1/p' "$log")
spread=$(sed -n 's/^FIGURE drain_spread_cycles \([0-9][0-9]*\)$/\1/p' "$log")
[ -n "$reported" ] && [ -n "$spread" ] || fail "the drain figures are missing from $log"
[ "$reported" -eq "$largest" ] || fail "FIGURE drain_cycles $reported, but the largest tile line is $largest"
[ "$spread" -eq $((largest - least)) ] || fail "FIGURE drain_spread_cycles $spread, but the tile lines spread by $((largest - least))"

# Print the table in reStructuredText
echo
echo "====  ================  ======  =================="
echo "Tile  Latency (cycles)  Drains  Smallest (cycles)"
echo "====  ================  ======  =================="
for tile in $(seq 0 15); do
    printf "%-4s  %-16s  %-6s  %s\n" "$tile" "${latency[$tile]}" "${drains[$tile]}" "${smallest[$tile]}"
done
echo "====  ================  ======  =================="
echo
echo "drain_table: PASS 16 tiles, largest $largest cycles, spread $spread"
