#!/usr/bin/env bash
# Scan shift through every chain
# Usage: scripts/scan_shift.sh cae_tile|cae_top [NETLIST.v|DATABASE.odb] [TILE_NETLIST.v|TILE_DATABASE.odb]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

level=${1:-}
case $level in
    cae_tile) chains=2 ;;
    cae_top) chains=36 ;;
    *) fail "usage: scripts/scan_shift.sh cae_tile|cae_top [NETLIST.v|DATABASE.odb] [TILE_NETLIST.v|TILE_DATABASE.odb]" ;;
esac
design_input=${2:-build/$level/6_final.odb}
tile_input=${3:-build/cae_tile/6_final.odb}
out=${SCAN_SHIFT_DIR:-build/scan_shift/$level}

# Check the tools and inputs
for tool in python3 tclsh yosys verilator timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
inputs=("$design_input")
[ "$level" = cae_top ] && inputs+=("$tile_input" models/fakeram_256x128.v)
for input in "${inputs[@]}"; do
    [ -s "$input" ] || fail "$input is missing or empty"
done
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/shift.log"
echo "scan_shift: $level from $design_input, work in $out"

# Write a netlist from a database
netlist_of() {
    local input=$1
    local output=$2
    case $input in
        *.v)
            cp "$input" "$output"
            ;;
        *.odb)
            command -v openroad >/dev/null || fail "openroad is not installed"
            echo "scan_shift: writing the netlist of $input"
            printf 'read_db %s\nwrite_verilog %s\n' "$input" "$output" > "$output.tcl"
            timeout 600 openroad -no_init -exit -threads 3 "$output.tcl" > "$output.log" 2>&1 \
                || fail "openroad could not write $output (status $?), see $output.log"
            grep -q "^\[ERROR" "$output.log" && fail "openroad reported errors, see $output.log"
            ;;
        *)
            fail "$input is neither a netlist (.v) nor a database (.odb)"
            ;;
    esac
    [ -s "$output" ] || fail "$output was not written"
}

netlists=("$out/$level.v")
netlist_of "$design_input" "$out/$level.v"
if [ "$level" = cae_top ]; then
    netlist_of "$tile_input" "$out/cae_tile.v"
    netlists+=("$out/cae_tile.v")
fi

# Mark the tile as a hierarchical block of the top
# Verilator then builds the tile once. A flat build of the sixteen tiles had
# not finished after 30 minutes.
verilator_options=()
if [ "$level" = cae_top ]; then
    sed -i '/^module cae_tile /,/);/{/);/a /*verilator hier_block*/
}' "$out/cae_tile.v"
    grep -q "verilator hier_block" "$out/cae_tile.v" || fail "cannot mark cae_tile as a hierarchical block"
    verilator_options=(--hierarchical +define+SCAN_TOP models/fakeram_256x128.v)
fi

# Build cell models from the Liberty functions at every threshold voltage
echo "scan_shift: cell models from Liberty"
libraries=$(echo 'source flow/common/platform.tcl; puts [corner_libs TT]' | tclsh) \
    || fail "cannot list the Liberty files"
for library in $libraries; do
    [ -f "$library" ] || fail "Liberty file $library is missing"
done
timeout 300 yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $libraries; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not build the cell models, see $out/cells.log"

# Trace the chains in the netlist
echo "scan_shift: tracing the chains"
macro_models=()
[ "$level" = cae_top ] && macro_models=(--models models/fakeram_256x128.v)
timeout 600 python3 scripts/scan_chains.py --top "$level" --models "$out/cells.v" "${macro_models[@]}" \
    --out "$out" "${netlists[@]}" || fail "the chains could not be traced"
traced=$(wc -l < "$out/chains.txt")
[ "$traced" -eq "$chains" ] || fail "$traced chains traced, $chains expected"

# Build the testbench
# The C++ is compiled without optimisation, which halves the build and costs
# a second of simulation.
echo "scan_shift: building the testbench with Verilator"
start=$SECONDS
timeout 3600 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module cae_scan_tb -Mdir "$out/obj" "${verilator_options[@]}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tb/cae_scan_tb.sv "$out/cells.v" "$out/extra_cells.v" "${netlists[@]}" \
    > "$out/build.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "the Verilator build timed out after $((SECONDS - start)) s"
[ $status -eq 0 ] || { grep %Error "$out/build.log" | head; fail "the Verilator build failed, see $out/build.log"; }
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift the patterns
echo "scan_shift: shifting"
start=$SECONDS
timeout 1800 "$out/obj/Vcae_scan_tb" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
status=$?
grep "^scan: \|^SCAN " "$out/shift.log"
[ $status -ne 124 ] || fail "the simulation timed out after $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/shift.log"
echo "scan_shift: shifted in $((SECONDS - start)) s"

# Judge every chain
passed=0
failed=0
while read -r line; do
    if [[ $line =~ ^scan:\ chain\ ([0-9]+)\ length\ ([0-9]+)\ (inverting|not-inverting)\ (walking|random)\ (PASS|FAIL)$ ]]; then
        if [ "${BASH_REMATCH[5]}" = PASS ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    elif [[ $line =~ ^scan:\ chain ]]; then
        fail "line not read: $line"
    fi
done < "$out/shift.log"
echo "scan_shift: $passed chain checks passed, $failed failed, $((2 * chains)) expected"
verdict=$(grep "^SCAN \(PASS\|FAIL\)" "$out/shift.log" | tail -n 1)
[ -n "$verdict" ] || fail "the testbench gave no verdict"
if [ "$failed" -ne 0 ] || [ "$passed" -ne $((2 * chains)) ] || [ "$verdict" != "SCAN PASS" ]; then
    fail "$level scan shift"
fi
echo "scan_shift: PASS $level, $chains chains"
