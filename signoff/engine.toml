# ----------------------------------------------------------------------------
# engine.toml : sign-off configuration of the engine
# ----------------------------------------------------------------------------

include  = "signoff/engine.limits.toml"
design   = "design.json"
patience = 4

[vars]
tile_lef = "build/tile/views/swa_tile.lef"
tile_ss  = "build/tile/views/swa_tile_SS.lib"
tile_tt  = "build/tile/views/swa_tile_TT.lib"
tile_ff  = "build/tile/views/swa_tile_FF.lib"

[files]
synth = "build/engine/1_synth.v"
def   = "build/engine/6_final.def"
gds   = "build/engine/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/engine.shift.sdc"]

# Memories and the hardened tile
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The early run in CI points these at the placed tile's abstract with -D.
[[macro]]
name = "swa_tile"
lef  = "$tile_lef"
gds  = "build/tile/6_final.gds"
lib  = { slow = "$tile_ss", typical = "$tile_tt", fast = "$tile_ff" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement"

# Asynchronous inputs and clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "reset pins, asserted at any time and released through a two-stage synchronizer"

# Scan ports in the functional mode, timed against a fifth of their clock's period
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]
