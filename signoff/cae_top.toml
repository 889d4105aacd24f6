include = ["signoff/cae_top.limits.toml", "signoff/cae_top.sources.toml"]
design = "designs/cae_top.json"
patience = 6
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/cae_top/1_synth.v"
odb = "build/cae_top/6_final.odb"
gds = "build/cae_top/6_final.gds"

# Modes, chosen in the SDC by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cae_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cae_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_top.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = "models/fakeram_256x128.v"

[[macro]]
name = "cae_tile"
lef = "build/cae_tile/views/cae_tile.lef"
gds = "build/cae_tile/6_final.gds"
lib = { slow = "build/cae_tile/views/cae_tile_SS.lib", typical = "build/cae_tile/views/cae_tile_TT.lib", fast = "build/cae_tile/views/cae_tile_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports drive the resets directly"

# AXI4-Lite ports that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored, and the protection attributes do not change any access (interface document, port table)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "the slave answers OKAY (0) or, for a command pushed into a full queue, SLVERR (2) on writes and OKAY on every read, so these bits are always zero"
