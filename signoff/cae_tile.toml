include = "signoff/cae_tile.limits.toml"
design = "designs/cae_tile.json"
patience = 3

[files]
synth = "build/cae_tile/1_synth.v"
odb = "build/cae_tile/6_final.odb"
gds = "build/cae_tile/6_final.gds"

# Modes, chosen in the SDC by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cae_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cae_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_tile.sdc"]

# Port budgets from the top's stages
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or test logic to bypass; the port keeps the tile's test interface complete for the chip's test controller"

[[allow]]
what = "unread_input"
names = ["bc_op[59]"]
reason = "bit 59 of the micro-operation is reserved and zero in the specification's operation table; every tile receives the whole 60-bit word from the broadcast network and reads none of it"
