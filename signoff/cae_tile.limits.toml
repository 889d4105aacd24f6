# Siljan-CAE tile: limits from the specification
kind = "block"
kit = "asap7"

# Planned size 28,000 cells; this ceiling is twice that
cells = 56000

# Static IR drop: 3% per rail for the engine, 1% of it inside the tile
[limits]
ir_drop_pct = 1.0

# Tile routes on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.0625 GHz at SS 0.63 V 100 C; uncertainty [hold, setup]
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Tile outline at 60% utilization: 5,433 um2 of routed cells need about
# 9,055 um2 of core, about 68.9 x 137.8 um with the core margins
[[goal]]
figure = "die_area_um2"
max = 9500
