# Siljan-CAE top: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 16,000 cells; this ceiling is twice that
cells = 32000

# Static IR drop: 3% per rail for the engine, 2% of it in the top
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is assumed to draw 2 mW
[power]
macro_mw.fakeram_256x128 = 2.0

# Core clock, 1.0625 GHz at SS 0.63 V 100 C; uncertainty [hold, setup]
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, core divided by two, synchronous
[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# West streams, east stream and drain request
[[timing.port]]
name = ["s_act_*", "s_wgt_*", "m_res_*", "drain_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AXI4-Lite, against axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "capture"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# A 256x256 projection over a chunk at 16 lanes
[[goal]]
figure = "bench_projection_cycles"
max = 4096

# First result beat of a drain at the east port, for every tile
[[goal]]
figure = "bench_max_drain_cycles"
max = 12

# The same drain latency for the nearest and the farthest tile
[[goal]]
figure = "bench_max_drain_spread_cycles"
max = 0
