#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xcheck}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v"
command -v iverilog >/dev/null || { echo "xcheck: iverilog is missing"; exit 1; }
for file in $cells; do
    [ -f "$file" ] || { echo "xcheck: cell models missing: $file"; exit 1; }
done
mkdir -p "$out"

# Compile the RTL with the macro model and the kit's cell models
echo "xcheck: compiling"
iverilog -g2012 -o "$out/xcheck.vvp" -s cae_xcheck_tb \
    tb/cae_xcheck_tb.v rtl/common/*.v rtl/tile/*.v rtl/top/*.v \
    models/fakeram_256x128.v $cells 2>&1 | tee "$out/compile.log"

# Run and read the verdict
echo "xcheck: simulating"
vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/run.log"
grep -q "^XCHECK PASS$" "$out/run.log" || { echo "xcheck: failed"; exit 1; }
