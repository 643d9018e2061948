# ----------------------------------------------------------------------------
# tile_compact.toml : sign-off configuration of the area-recovered tile
# ----------------------------------------------------------------------------

include = "signoff/tile_compact.limits.toml"
design  = "designs/tile_compact.json"

[files]
synth = "build/compact/tile/1_synth.v"
def   = "build/compact/tile/6_final.def"
gds   = "build/compact/tile/6_final.gds"

# The tile keeps the released tile's ports and pin order in a narrower
# outline. The east pins move west with the edge, and clk and scan_en with
# the middle of the north edge, so pins are not kept here. The floorplan
# check holds every west pin at its released offset and every east pin at
# its partner's height.
[frozen]
start  = "build/tile/6_final.def"
keep   = ["ports", "pin_order"]
reason = "the released tile's ports and pin order in an outline six columns narrower"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile.shift.sdc"]

# Memories of the engine, simulated where the tile is tested
[[macro]]
name = "fakeram7_256x256"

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

# Released views in views/compact, equal to a fresh make handoff-compact
[[rebuilt]]
committed = "views/compact/swa_tile.lef"
built     = "build/compact/handoff/swa_tile.lef"

[[rebuilt]]
committed = "views/compact/swa_tile_*.lib"
built     = "build/compact/handoff/swa_tile_*.lib"
