# ----------------------------------------------------------------------------
# tile.toml : sign-off configuration of the hardened tile
# ----------------------------------------------------------------------------

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/6_final.def"
gds   = "build/tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile.shift.sdc"]

# Memories of the engine, simulated where the tile is tested
[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in_e*", "scan_out_e*", "scan_in_w*", "scan_out_w*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement"

# Tile port budgets, derived in the tile constraints from the feed and drain chains
[[timing.port]]
name      = ["feed_in_*", "drain_in_*", "scan_in_e", "scan_in_w"]
input_ns  = [0.025, 0.430]

[[timing.port]]
name      = ["feed_out_*", "drain_out_*", "scan_out_e", "scan_out_w"]
output_ns = [0.0, 0.4619]

# Drivers and loads at every port, as at the engine
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Released views in views/, equal to a fresh make handoff
[[rebuilt]]
committed = "views/swa_tile.lef"
built     = "build/handoff/swa_tile.lef"

[[rebuilt]]
committed = "views/swa_tile_*.lib"
built     = "build/handoff/swa_tile_*.lib"
