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

# Supply bumps at a pitch of 40 um for each rail, VDD and VSS interleaved
# 20 um apart along the strip, in rows 40 um apart. Each bump feeds the
# M9 strap under its 16 um pad at three points along the strap.
[power]
sources.VDD = [
  ["M9", 6.6, 17.88], ["M9", 6.6, 25.88], ["M9", 6.6, 33.88],
  ["M9", 6.6, 57.88], ["M9", 6.6, 65.88], ["M9", 6.6, 73.88],
  ["M9", 6.6, 97.88], ["M9", 6.6, 105.88], ["M9", 6.6, 113.88],
  ["M9", 46.6, 17.88], ["M9", 46.6, 25.88], ["M9", 46.6, 33.88],
  ["M9", 46.6, 57.88], ["M9", 46.6, 65.88], ["M9", 46.6, 73.88],
  ["M9", 46.6, 97.88], ["M9", 46.6, 105.88], ["M9", 46.6, 113.88],
  ["M9", 86.6, 17.88], ["M9", 86.6, 25.88], ["M9", 86.6, 33.88],
  ["M9", 86.6, 57.88], ["M9", 86.6, 65.88], ["M9", 86.6, 73.88],
  ["M9", 86.6, 97.88], ["M9", 86.6, 105.88], ["M9", 86.6, 113.88],
  ["M9", 126.6, 17.88], ["M9", 126.6, 25.88], ["M9", 126.6, 33.88],
  ["M9", 126.6, 57.88], ["M9", 126.6, 65.88], ["M9", 126.6, 73.88],
  ["M9", 126.6, 97.88], ["M9", 126.6, 105.88], ["M9", 126.6, 113.88],
  ["M9", 166.6, 17.88], ["M9", 166.6, 25.88], ["M9", 166.6, 33.88],
  ["M9", 166.6, 57.88], ["M9", 166.6, 65.88], ["M9", 166.6, 73.88],
  ["M9", 166.6, 97.88], ["M9", 166.6, 105.88], ["M9", 166.6, 113.88],
  ["M9", 206.6, 17.88], ["M9", 206.6, 25.88], ["M9", 206.6, 33.88],
  ["M9", 206.6, 57.88], ["M9", 206.6, 65.88], ["M9", 206.6, 73.88],
  ["M9", 206.6, 97.88], ["M9", 206.6, 105.88], ["M9", 206.6, 113.88],
  ["M9", 246.6, 17.88], ["M9", 246.6, 25.88], ["M9", 246.6, 33.88],
  ["M9", 246.6, 57.88], ["M9", 246.6, 65.88], ["M9", 246.6, 73.88],
  ["M9", 246.6, 97.88], ["M9", 246.6, 105.88], ["M9", 246.6, 113.88],
  ["M9", 286.6, 17.88], ["M9", 286.6, 25.88], ["M9", 286.6, 33.88],
  ["M9", 286.6, 57.88], ["M9", 286.6, 65.88], ["M9", 286.6, 73.88],
  ["M9", 286.6, 97.88], ["M9", 286.6, 105.88], ["M9", 286.6, 113.88],
  ["M9", 326.6, 17.88], ["M9", 326.6, 25.88], ["M9", 326.6, 33.88],
  ["M9", 326.6, 57.88], ["M9", 326.6, 65.88], ["M9", 326.6, 73.88],
  ["M9", 326.6, 97.88], ["M9", 326.6, 105.88], ["M9", 326.6, 113.88],
  ["M9", 366.6, 17.88], ["M9", 366.6, 25.88], ["M9", 366.6, 33.88],
  ["M9", 366.6, 57.88], ["M9", 366.6, 65.88], ["M9", 366.6, 73.88],
  ["M9", 366.6, 97.88], ["M9", 366.6, 105.88], ["M9", 366.6, 113.88],
  ["M9", 406.6, 17.88], ["M9", 406.6, 25.88], ["M9", 406.6, 33.88],
  ["M9", 406.6, 57.88], ["M9", 406.6, 65.88], ["M9", 406.6, 73.88],
  ["M9", 406.6, 97.88], ["M9", 406.6, 105.88], ["M9", 406.6, 113.88],
  ["M9", 446.6, 17.88], ["M9", 446.6, 25.88], ["M9", 446.6, 33.88],
  ["M9", 446.6, 57.88], ["M9", 446.6, 65.88], ["M9", 446.6, 73.88],
  ["M9", 446.6, 97.88], ["M9", 446.6, 105.88], ["M9", 446.6, 113.88],
  ["M9", 486.6, 17.88], ["M9", 486.6, 25.88], ["M9", 486.6, 33.88],
  ["M9", 486.6, 57.88], ["M9", 486.6, 65.88], ["M9", 486.6, 73.88],
  ["M9", 486.6, 97.88], ["M9", 486.6, 105.88], ["M9", 486.6, 113.88],
  ["M9", 526.6, 17.88], ["M9", 526.6, 25.88], ["M9", 526.6, 33.88],
  ["M9", 526.6, 57.88], ["M9", 526.6, 65.88], ["M9", 526.6, 73.88],
  ["M9", 526.6, 97.88], ["M9", 526.6, 105.88], ["M9", 526.6, 113.88],
  ["M9", 566.6, 17.88], ["M9", 566.6, 25.88], ["M9", 566.6, 33.88],
  ["M9", 566.6, 57.88], ["M9", 566.6, 65.88], ["M9", 566.6, 73.88],
  ["M9", 566.6, 97.88], ["M9", 566.6, 105.88], ["M9", 566.6, 113.88],
  ["M9", 606.6, 17.88], ["M9", 606.6, 25.88], ["M9", 606.6, 33.88],
  ["M9", 606.6, 57.88], ["M9", 606.6, 65.88], ["M9", 606.6, 73.88],
  ["M9", 606.6, 97.88], ["M9", 606.6, 105.88], ["M9", 606.6, 113.88],
  ["M9", 646.6, 17.88], ["M9", 646.6, 25.88], ["M9", 646.6, 33.88],
  ["M9", 646.6, 57.88], ["M9", 646.6, 65.88], ["M9", 646.6, 73.88],
  ["M9", 646.6, 97.88], ["M9", 646.6, 105.88], ["M9", 646.6, 113.88],
]
sources.VSS = [
  ["M9", 24.0, 17.88], ["M9", 24.0, 25.88], ["M9", 24.0, 33.88],
  ["M9", 24.0, 57.88], ["M9", 24.0, 65.88], ["M9", 24.0, 73.88],
  ["M9", 24.0, 97.88], ["M9", 24.0, 105.88], ["M9", 24.0, 113.88],
  ["M9", 64.0, 17.88], ["M9", 64.0, 25.88], ["M9", 64.0, 33.88],
  ["M9", 64.0, 57.88], ["M9", 64.0, 65.88], ["M9", 64.0, 73.88],
  ["M9", 64.0, 97.88], ["M9", 64.0, 105.88], ["M9", 64.0, 113.88],
  ["M9", 104.0, 17.88], ["M9", 104.0, 25.88], ["M9", 104.0, 33.88],
  ["M9", 104.0, 57.88], ["M9", 104.0, 65.88], ["M9", 104.0, 73.88],
  ["M9", 104.0, 97.88], ["M9", 104.0, 105.88], ["M9", 104.0, 113.88],
  ["M9", 144.0, 17.88], ["M9", 144.0, 25.88], ["M9", 144.0, 33.88],
  ["M9", 144.0, 57.88], ["M9", 144.0, 65.88], ["M9", 144.0, 73.88],
  ["M9", 144.0, 97.88], ["M9", 144.0, 105.88], ["M9", 144.0, 113.88],
  ["M9", 184.0, 17.88], ["M9", 184.0, 25.88], ["M9", 184.0, 33.88],
  ["M9", 184.0, 57.88], ["M9", 184.0, 65.88], ["M9", 184.0, 73.88],
  ["M9", 184.0, 97.88], ["M9", 184.0, 105.88], ["M9", 184.0, 113.88],
  ["M9", 224.0, 17.88], ["M9", 224.0, 25.88], ["M9", 224.0, 33.88],
  ["M9", 224.0, 57.88], ["M9", 224.0, 65.88], ["M9", 224.0, 73.88],
  ["M9", 224.0, 97.88], ["M9", 224.0, 105.88], ["M9", 224.0, 113.88],
  ["M9", 264.0, 17.88], ["M9", 264.0, 25.88], ["M9", 264.0, 33.88],
  ["M9", 264.0, 57.88], ["M9", 264.0, 65.88], ["M9", 264.0, 73.88],
  ["M9", 264.0, 97.88], ["M9", 264.0, 105.88], ["M9", 264.0, 113.88],
  ["M9", 304.0, 17.88], ["M9", 304.0, 25.88], ["M9", 304.0, 33.88],
  ["M9", 304.0, 57.88], ["M9", 304.0, 65.88], ["M9", 304.0, 73.88],
  ["M9", 304.0, 97.88], ["M9", 304.0, 105.88], ["M9", 304.0, 113.88],
  ["M9", 344.0, 17.88], ["M9", 344.0, 25.88], ["M9", 344.0, 33.88],
  ["M9", 344.0, 57.88], ["M9", 344.0, 65.88], ["M9", 344.0, 73.88],
  ["M9", 344.0, 97.88], ["M9", 344.0, 105.88], ["M9", 344.0, 113.88],
  ["M9", 384.0, 17.88], ["M9", 384.0, 25.88], ["M9", 384.0, 33.88],
  ["M9", 384.0, 57.88], ["M9", 384.0, 65.88], ["M9", 384.0, 73.88],
  ["M9", 384.0, 97.88], ["M9", 384.0, 105.88], ["M9", 384.0, 113.88],
  ["M9", 424.0, 17.88], ["M9", 424.0, 25.88], ["M9", 424.0, 33.88],
  ["M9", 424.0, 57.88], ["M9", 424.0, 65.88], ["M9", 424.0, 73.88],
  ["M9", 424.0, 97.88], ["M9", 424.0, 105.88], ["M9", 424.0, 113.88],
  ["M9", 464.0, 17.88], ["M9", 464.0, 25.88], ["M9", 464.0, 33.88],
  ["M9", 464.0, 57.88], ["M9", 464.0, 65.88], ["M9", 464.0, 73.88],
  ["M9", 464.0, 97.88], ["M9", 464.0, 105.88], ["M9", 464.0, 113.88],
  ["M9", 504.0, 17.88], ["M9", 504.0, 25.88], ["M9", 504.0, 33.88],
  ["M9", 504.0, 57.88], ["M9", 504.0, 65.88], ["M9", 504.0, 73.88],
  ["M9", 504.0, 97.88], ["M9", 504.0, 105.88], ["M9", 504.0, 113.88],
  ["M9", 544.0, 17.88], ["M9", 544.0, 25.88], ["M9", 544.0, 33.88],
  ["M9", 544.0, 57.88], ["M9", 544.0, 65.88], ["M9", 544.0, 73.88],
  ["M9", 544.0, 97.88], ["M9", 544.0, 105.88], ["M9", 544.0, 113.88],
  ["M9", 584.0, 17.88], ["M9", 584.0, 25.88], ["M9", 584.0, 33.88],
  ["M9", 584.0, 57.88], ["M9", 584.0, 65.88], ["M9", 584.0, 73.88],
  ["M9", 584.0, 97.88], ["M9", 584.0, 105.88], ["M9", 584.0, 113.88],
  ["M9", 624.0, 17.88], ["M9", 624.0, 25.88], ["M9", 624.0, 33.88],
  ["M9", 624.0, 57.88], ["M9", 624.0, 65.88], ["M9", 624.0, 73.88],
  ["M9", 624.0, 97.88], ["M9", 624.0, 105.88], ["M9", 624.0, 113.88],
]
