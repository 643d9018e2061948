# ----------------------------------------------------------------------------
# tile_fast.toml : sign-off configuration of the 1.25 GHz tile
# ----------------------------------------------------------------------------

include = "signoff/tile_fast.limits.toml"
design  = "designs/tile_fast.json"

[files]
synth = "build/fast/tile/1_synth.v"
def   = "build/fast/tile/6_final.def"
gds   = "build/fast/tile/6_final.gds"

# The grade drops into the strip of release 1.2, so its tile keeps that
# tile's ports, pins and outline. The cells are placed afresh.
[frozen]
start = "build/tile/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tile_fast.func.sdc"]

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
input_ns  = [0.025, 0.390]

[[timing.port]]
name      = ["feed_out_*", "drain_out_*", "scan_out_e", "scan_out_w"]
output_ns = [0.0, 0.413]

# Drivers and loads at every port, as at the engine
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Released views in views/fast, equal to a fresh make final-fast
[[rebuilt]]
committed = "views/fast/swa_tile.lef"
built     = "build/fast/handoff/swa_tile.lef"

[[rebuilt]]
committed = "views/fast/swa_tile_*.lib"
built     = "build/fast/handoff/swa_tile_*.lib"
