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

# Supply bumps at a pitch of 40 um for each rail, in rows 40 um apart
# that start over the sink SRAMs. VDD and VSS bumps alternate along the
# strip, about 20 um apart. Each bump feeds the M9 strap under its 16 um
# pad at points 4 um apart, and points beyond the die are left out.
[power]
sources.VDD = [
  ["M9", 6.6, 2.88], ["M9", 6.6, 6.88], ["M9", 6.6, 10.88], ["M9", 6.6, 14.88], ["M9", 6.6, 18.88],
  ["M9", 6.6, 42.88], ["M9", 6.6, 46.88], ["M9", 6.6, 50.88], ["M9", 6.6, 54.88], ["M9", 6.6, 58.88],
  ["M9", 6.6, 82.88], ["M9", 6.6, 86.88], ["M9", 6.6, 90.88], ["M9", 6.6, 94.88], ["M9", 6.6, 98.88],
  ["M9", 6.6, 122.88], ["M9", 6.6, 126.88], ["M9", 6.6, 130.88],
  ["M9", 46.6, 2.88], ["M9", 46.6, 6.88], ["M9", 46.6, 10.88], ["M9", 46.6, 14.88], ["M9", 46.6, 18.88],
  ["M9", 46.6, 42.88], ["M9", 46.6, 46.88], ["M9", 46.6, 50.88], ["M9", 46.6, 54.88], ["M9", 46.6, 58.88],
  ["M9", 46.6, 82.88], ["M9", 46.6, 86.88], ["M9", 46.6, 90.88], ["M9", 46.6, 94.88], ["M9", 46.6, 98.88],
  ["M9", 46.6, 122.88], ["M9", 46.6, 126.88], ["M9", 46.6, 130.88],
  ["M9", 86.6, 2.88], ["M9", 86.6, 6.88], ["M9", 86.6, 10.88], ["M9", 86.6, 14.88], ["M9", 86.6, 18.88],
  ["M9", 86.6, 42.88], ["M9", 86.6, 46.88], ["M9", 86.6, 50.88], ["M9", 86.6, 54.88], ["M9", 86.6, 58.88],
  ["M9", 86.6, 82.88], ["M9", 86.6, 86.88], ["M9", 86.6, 90.88], ["M9", 86.6, 94.88], ["M9", 86.6, 98.88],
  ["M9", 86.6, 122.88], ["M9", 86.6, 126.88], ["M9", 86.6, 130.88],
  ["M9", 126.6, 2.88], ["M9", 126.6, 6.88], ["M9", 126.6, 10.88], ["M9", 126.6, 14.88], ["M9", 126.6, 18.88],
  ["M9", 126.6, 42.88], ["M9", 126.6, 46.88], ["M9", 126.6, 50.88], ["M9", 126.6, 54.88], ["M9", 126.6, 58.88],
  ["M9", 126.6, 82.88], ["M9", 126.6, 86.88], ["M9", 126.6, 90.88], ["M9", 126.6, 94.88], ["M9", 126.6, 98.88],
  ["M9", 126.6, 122.88], ["M9", 126.6, 126.88], ["M9", 126.6, 130.88],
  ["M9", 166.6, 2.88], ["M9", 166.6, 6.88], ["M9", 166.6, 10.88], ["M9", 166.6, 14.88], ["M9", 166.6, 18.88],
  ["M9", 166.6, 42.88], ["M9", 166.6, 46.88], ["M9", 166.6, 50.88], ["M9", 166.6, 54.88], ["M9", 166.6, 58.88],
  ["M9", 166.6, 82.88], ["M9", 166.6, 86.88], ["M9", 166.6, 90.88], ["M9", 166.6, 94.88], ["M9", 166.6, 98.88],
  ["M9", 166.6, 122.88], ["M9", 166.6, 126.88], ["M9", 166.6, 130.88],
  ["M9", 206.6, 2.88], ["M9", 206.6, 6.88], ["M9", 206.6, 10.88], ["M9", 206.6, 14.88], ["M9", 206.6, 18.88],
  ["M9", 206.6, 42.88], ["M9", 206.6, 46.88], ["M9", 206.6, 50.88], ["M9", 206.6, 54.88], ["M9", 206.6, 58.88],
  ["M9", 206.6, 82.88], ["M9", 206.6, 86.88], ["M9", 206.6, 90.88], ["M9", 206.6, 94.88], ["M9", 206.6, 98.88],
  ["M9", 206.6, 122.88], ["M9", 206.6, 126.88], ["M9", 206.6, 130.88],
  ["M9", 246.6, 2.88], ["M9", 246.6, 6.88], ["M9", 246.6, 10.88], ["M9", 246.6, 14.88], ["M9", 246.6, 18.88],
  ["M9", 246.6, 42.88], ["M9", 246.6, 46.88], ["M9", 246.6, 50.88], ["M9", 246.6, 54.88], ["M9", 246.6, 58.88],
  ["M9", 246.6, 82.88], ["M9", 246.6, 86.88], ["M9", 246.6, 90.88], ["M9", 246.6, 94.88], ["M9", 246.6, 98.88],
  ["M9", 246.6, 122.88], ["M9", 246.6, 126.88], ["M9", 246.6, 130.88],
  ["M9", 286.6, 2.88], ["M9", 286.6, 6.88], ["M9", 286.6, 10.88], ["M9", 286.6, 14.88], ["M9", 286.6, 18.88],
  ["M9", 286.6, 42.88], ["M9", 286.6, 46.88], ["M9", 286.6, 50.88], ["M9", 286.6, 54.88], ["M9", 286.6, 58.88],
  ["M9", 286.6, 82.88], ["M9", 286.6, 86.88], ["M9", 286.6, 90.88], ["M9", 286.6, 94.88], ["M9", 286.6, 98.88],
  ["M9", 286.6, 122.88], ["M9", 286.6, 126.88], ["M9", 286.6, 130.88],
  ["M9", 326.6, 2.88], ["M9", 326.6, 6.88], ["M9", 326.6, 10.88], ["M9", 326.6, 14.88], ["M9", 326.6, 18.88],
  ["M9", 326.6, 42.88], ["M9", 326.6, 46.88], ["M9", 326.6, 50.88], ["M9", 326.6, 54.88], ["M9", 326.6, 58.88],
  ["M9", 326.6, 82.88], ["M9", 326.6, 86.88], ["M9", 326.6, 90.88], ["M9", 326.6, 94.88], ["M9", 326.6, 98.88],
  ["M9", 326.6, 122.88], ["M9", 326.6, 126.88], ["M9", 326.6, 130.88],
  ["M9", 366.6, 2.88], ["M9", 366.6, 6.88], ["M9", 366.6, 10.88], ["M9", 366.6, 14.88], ["M9", 366.6, 18.88],
  ["M9", 366.6, 42.88], ["M9", 366.6, 46.88], ["M9", 366.6, 50.88], ["M9", 366.6, 54.88], ["M9", 366.6, 58.88],
  ["M9", 366.6, 82.88], ["M9", 366.6, 86.88], ["M9", 366.6, 90.88], ["M9", 366.6, 94.88], ["M9", 366.6, 98.88],
  ["M9", 366.6, 122.88], ["M9", 366.6, 126.88], ["M9", 366.6, 130.88],
  ["M9", 406.6, 2.88], ["M9", 406.6, 6.88], ["M9", 406.6, 10.88], ["M9", 406.6, 14.88], ["M9", 406.6, 18.88],
  ["M9", 406.6, 42.88], ["M9", 406.6, 46.88], ["M9", 406.6, 50.88], ["M9", 406.6, 54.88], ["M9", 406.6, 58.88],
  ["M9", 406.6, 82.88], ["M9", 406.6, 86.88], ["M9", 406.6, 90.88], ["M9", 406.6, 94.88], ["M9", 406.6, 98.88],
  ["M9", 406.6, 122.88], ["M9", 406.6, 126.88], ["M9", 406.6, 130.88],
  ["M9", 446.6, 2.88], ["M9", 446.6, 6.88], ["M9", 446.6, 10.88], ["M9", 446.6, 14.88], ["M9", 446.6, 18.88],
  ["M9", 446.6, 42.88], ["M9", 446.6, 46.88], ["M9", 446.6, 50.88], ["M9", 446.6, 54.88], ["M9", 446.6, 58.88],
  ["M9", 446.6, 82.88], ["M9", 446.6, 86.88], ["M9", 446.6, 90.88], ["M9", 446.6, 94.88], ["M9", 446.6, 98.88],
  ["M9", 446.6, 122.88], ["M9", 446.6, 126.88], ["M9", 446.6, 130.88],
  ["M9", 486.6, 2.88], ["M9", 486.6, 6.88], ["M9", 486.6, 10.88], ["M9", 486.6, 14.88], ["M9", 486.6, 18.88],
  ["M9", 486.6, 42.88], ["M9", 486.6, 46.88], ["M9", 486.6, 50.88], ["M9", 486.6, 54.88], ["M9", 486.6, 58.88],
  ["M9", 486.6, 82.88], ["M9", 486.6, 86.88], ["M9", 486.6, 90.88], ["M9", 486.6, 94.88], ["M9", 486.6, 98.88],
  ["M9", 486.6, 122.88], ["M9", 486.6, 126.88], ["M9", 486.6, 130.88],
  ["M9", 526.6, 2.88], ["M9", 526.6, 6.88], ["M9", 526.6, 10.88], ["M9", 526.6, 14.88], ["M9", 526.6, 18.88],
  ["M9", 526.6, 42.88], ["M9", 526.6, 46.88], ["M9", 526.6, 50.88], ["M9", 526.6, 54.88], ["M9", 526.6, 58.88],
  ["M9", 526.6, 82.88], ["M9", 526.6, 86.88], ["M9", 526.6, 90.88], ["M9", 526.6, 94.88], ["M9", 526.6, 98.88],
  ["M9", 526.6, 122.88], ["M9", 526.6, 126.88], ["M9", 526.6, 130.88],
  ["M9", 566.6, 2.88], ["M9", 566.6, 6.88], ["M9", 566.6, 10.88], ["M9", 566.6, 14.88], ["M9", 566.6, 18.88],
  ["M9", 566.6, 42.88], ["M9", 566.6, 46.88], ["M9", 566.6, 50.88], ["M9", 566.6, 54.88], ["M9", 566.6, 58.88],
  ["M9", 566.6, 82.88], ["M9", 566.6, 86.88], ["M9", 566.6, 90.88], ["M9", 566.6, 94.88], ["M9", 566.6, 98.88],
  ["M9", 566.6, 122.88], ["M9", 566.6, 126.88], ["M9", 566.6, 130.88],
  ["M9", 606.6, 2.88], ["M9", 606.6, 6.88], ["M9", 606.6, 10.88], ["M9", 606.6, 14.88], ["M9", 606.6, 18.88],
  ["M9", 606.6, 42.88], ["M9", 606.6, 46.88], ["M9", 606.6, 50.88], ["M9", 606.6, 54.88], ["M9", 606.6, 58.88],
  ["M9", 606.6, 82.88], ["M9", 606.6, 86.88], ["M9", 606.6, 90.88], ["M9", 606.6, 94.88], ["M9", 606.6, 98.88],
  ["M9", 606.6, 122.88], ["M9", 606.6, 126.88], ["M9", 606.6, 130.88],
  ["M9", 646.6, 2.88], ["M9", 646.6, 6.88], ["M9", 646.6, 10.88], ["M9", 646.6, 14.88], ["M9", 646.6, 18.88],
  ["M9", 646.6, 42.88], ["M9", 646.6, 46.88], ["M9", 646.6, 50.88], ["M9", 646.6, 54.88], ["M9", 646.6, 58.88],
  ["M9", 646.6, 82.88], ["M9", 646.6, 86.88], ["M9", 646.6, 90.88], ["M9", 646.6, 94.88], ["M9", 646.6, 98.88],
  ["M9", 646.6, 122.88], ["M9", 646.6, 126.88], ["M9", 646.6, 130.88],
]
sources.VSS = [
  ["M9", 24.0, 2.88], ["M9", 24.0, 6.88], ["M9", 24.0, 10.88], ["M9", 24.0, 14.88], ["M9", 24.0, 18.88],
  ["M9", 24.0, 42.88], ["M9", 24.0, 46.88], ["M9", 24.0, 50.88], ["M9", 24.0, 54.88], ["M9", 24.0, 58.88],
  ["M9", 24.0, 82.88], ["M9", 24.0, 86.88], ["M9", 24.0, 90.88], ["M9", 24.0, 94.88], ["M9", 24.0, 98.88],
  ["M9", 24.0, 122.88], ["M9", 24.0, 126.88], ["M9", 24.0, 130.88],
  ["M9", 64.0, 2.88], ["M9", 64.0, 6.88], ["M9", 64.0, 10.88], ["M9", 64.0, 14.88], ["M9", 64.0, 18.88],
  ["M9", 64.0, 42.88], ["M9", 64.0, 46.88], ["M9", 64.0, 50.88], ["M9", 64.0, 54.88], ["M9", 64.0, 58.88],
  ["M9", 64.0, 82.88], ["M9", 64.0, 86.88], ["M9", 64.0, 90.88], ["M9", 64.0, 94.88], ["M9", 64.0, 98.88],
  ["M9", 64.0, 122.88], ["M9", 64.0, 126.88], ["M9", 64.0, 130.88],
  ["M9", 104.0, 2.88], ["M9", 104.0, 6.88], ["M9", 104.0, 10.88], ["M9", 104.0, 14.88], ["M9", 104.0, 18.88],
  ["M9", 104.0, 42.88], ["M9", 104.0, 46.88], ["M9", 104.0, 50.88], ["M9", 104.0, 54.88], ["M9", 104.0, 58.88],
  ["M9", 104.0, 82.88], ["M9", 104.0, 86.88], ["M9", 104.0, 90.88], ["M9", 104.0, 94.88], ["M9", 104.0, 98.88],
  ["M9", 104.0, 122.88], ["M9", 104.0, 126.88], ["M9", 104.0, 130.88],
  ["M9", 144.0, 2.88], ["M9", 144.0, 6.88], ["M9", 144.0, 10.88], ["M9", 144.0, 14.88], ["M9", 144.0, 18.88],
  ["M9", 144.0, 42.88], ["M9", 144.0, 46.88], ["M9", 144.0, 50.88], ["M9", 144.0, 54.88], ["M9", 144.0, 58.88],
  ["M9", 144.0, 82.88], ["M9", 144.0, 86.88], ["M9", 144.0, 90.88], ["M9", 144.0, 94.88], ["M9", 144.0, 98.88],
  ["M9", 144.0, 122.88], ["M9", 144.0, 126.88], ["M9", 144.0, 130.88],
  ["M9", 184.0, 2.88], ["M9", 184.0, 6.88], ["M9", 184.0, 10.88], ["M9", 184.0, 14.88], ["M9", 184.0, 18.88],
  ["M9", 184.0, 42.88], ["M9", 184.0, 46.88], ["M9", 184.0, 50.88], ["M9", 184.0, 54.88], ["M9", 184.0, 58.88],
  ["M9", 184.0, 82.88], ["M9", 184.0, 86.88], ["M9", 184.0, 90.88], ["M9", 184.0, 94.88], ["M9", 184.0, 98.88],
  ["M9", 184.0, 122.88], ["M9", 184.0, 126.88], ["M9", 184.0, 130.88],
  ["M9", 224.0, 2.88], ["M9", 224.0, 6.88], ["M9", 224.0, 10.88], ["M9", 224.0, 14.88], ["M9", 224.0, 18.88],
  ["M9", 224.0, 42.88], ["M9", 224.0, 46.88], ["M9", 224.0, 50.88], ["M9", 224.0, 54.88], ["M9", 224.0, 58.88],
  ["M9", 224.0, 82.88], ["M9", 224.0, 86.88], ["M9", 224.0, 90.88], ["M9", 224.0, 94.88], ["M9", 224.0, 98.88],
  ["M9", 224.0, 122.88], ["M9", 224.0, 126.88], ["M9", 224.0, 130.88],
  ["M9", 264.0, 2.88], ["M9", 264.0, 6.88], ["M9", 264.0, 10.88], ["M9", 264.0, 14.88], ["M9", 264.0, 18.88],
  ["M9", 264.0, 42.88], ["M9", 264.0, 46.88], ["M9", 264.0, 50.88], ["M9", 264.0, 54.88], ["M9", 264.0, 58.88],
  ["M9", 264.0, 82.88], ["M9", 264.0, 86.88], ["M9", 264.0, 90.88], ["M9", 264.0, 94.88], ["M9", 264.0, 98.88],
  ["M9", 264.0, 122.88], ["M9", 264.0, 126.88], ["M9", 264.0, 130.88],
  ["M9", 304.0, 2.88], ["M9", 304.0, 6.88], ["M9", 304.0, 10.88], ["M9", 304.0, 14.88], ["M9", 304.0, 18.88],
  ["M9", 304.0, 42.88], ["M9", 304.0, 46.88], ["M9", 304.0, 50.88], ["M9", 304.0, 54.88], ["M9", 304.0, 58.88],
  ["M9", 304.0, 82.88], ["M9", 304.0, 86.88], ["M9", 304.0, 90.88], ["M9", 304.0, 94.88], ["M9", 304.0, 98.88],
  ["M9", 304.0, 122.88], ["M9", 304.0, 126.88], ["M9", 304.0, 130.88],
  ["M9", 344.0, 2.88], ["M9", 344.0, 6.88], ["M9", 344.0, 10.88], ["M9", 344.0, 14.88], ["M9", 344.0, 18.88],
  ["M9", 344.0, 42.88], ["M9", 344.0, 46.88], ["M9", 344.0, 50.88], ["M9", 344.0, 54.88], ["M9", 344.0, 58.88],
  ["M9", 344.0, 82.88], ["M9", 344.0, 86.88], ["M9", 344.0, 90.88], ["M9", 344.0, 94.88], ["M9", 344.0, 98.88],
  ["M9", 344.0, 122.88], ["M9", 344.0, 126.88], ["M9", 344.0, 130.88],
  ["M9", 384.0, 2.88], ["M9", 384.0, 6.88], ["M9", 384.0, 10.88], ["M9", 384.0, 14.88], ["M9", 384.0, 18.88],
  ["M9", 384.0, 42.88], ["M9", 384.0, 46.88], ["M9", 384.0, 50.88], ["M9", 384.0, 54.88], ["M9", 384.0, 58.88],
  ["M9", 384.0, 82.88], ["M9", 384.0, 86.88], ["M9", 384.0, 90.88], ["M9", 384.0, 94.88], ["M9", 384.0, 98.88],
  ["M9", 384.0, 122.88], ["M9", 384.0, 126.88], ["M9", 384.0, 130.88],
  ["M9", 424.0, 2.88], ["M9", 424.0, 6.88], ["M9", 424.0, 10.88], ["M9", 424.0, 14.88], ["M9", 424.0, 18.88],
  ["M9", 424.0, 42.88], ["M9", 424.0, 46.88], ["M9", 424.0, 50.88], ["M9", 424.0, 54.88], ["M9", 424.0, 58.88],
  ["M9", 424.0, 82.88], ["M9", 424.0, 86.88], ["M9", 424.0, 90.88], ["M9", 424.0, 94.88], ["M9", 424.0, 98.88],
  ["M9", 424.0, 122.88], ["M9", 424.0, 126.88], ["M9", 424.0, 130.88],
  ["M9", 464.0, 2.88], ["M9", 464.0, 6.88], ["M9", 464.0, 10.88], ["M9", 464.0, 14.88], ["M9", 464.0, 18.88],
  ["M9", 464.0, 42.88], ["M9", 464.0, 46.88], ["M9", 464.0, 50.88], ["M9", 464.0, 54.88], ["M9", 464.0, 58.88],
  ["M9", 464.0, 82.88], ["M9", 464.0, 86.88], ["M9", 464.0, 90.88], ["M9", 464.0, 94.88], ["M9", 464.0, 98.88],
  ["M9", 464.0, 122.88], ["M9", 464.0, 126.88], ["M9", 464.0, 130.88],
  ["M9", 504.0, 2.88], ["M9", 504.0, 6.88], ["M9", 504.0, 10.88], ["M9", 504.0, 14.88], ["M9", 504.0, 18.88],
  ["M9", 504.0, 42.88], ["M9", 504.0, 46.88], ["M9", 504.0, 50.88], ["M9", 504.0, 54.88], ["M9", 504.0, 58.88],
  ["M9", 504.0, 82.88], ["M9", 504.0, 86.88], ["M9", 504.0, 90.88], ["M9", 504.0, 94.88], ["M9", 504.0, 98.88],
  ["M9", 504.0, 122.88], ["M9", 504.0, 126.88], ["M9", 504.0, 130.88],
  ["M9", 544.0, 2.88], ["M9", 544.0, 6.88], ["M9", 544.0, 10.88], ["M9", 544.0, 14.88], ["M9", 544.0, 18.88],
  ["M9", 544.0, 42.88], ["M9", 544.0, 46.88], ["M9", 544.0, 50.88], ["M9", 544.0, 54.88], ["M9", 544.0, 58.88],
  ["M9", 544.0, 82.88], ["M9", 544.0, 86.88], ["M9", 544.0, 90.88], ["M9", 544.0, 94.88], ["M9", 544.0, 98.88],
  ["M9", 544.0, 122.88], ["M9", 544.0, 126.88], ["M9", 544.0, 130.88],
  ["M9", 584.0, 2.88], ["M9", 584.0, 6.88], ["M9", 584.0, 10.88], ["M9", 584.0, 14.88], ["M9", 584.0, 18.88],
  ["M9", 584.0, 42.88], ["M9", 584.0, 46.88], ["M9", 584.0, 50.88], ["M9", 584.0, 54.88], ["M9", 584.0, 58.88],
  ["M9", 584.0, 82.88], ["M9", 584.0, 86.88], ["M9", 584.0, 90.88], ["M9", 584.0, 94.88], ["M9", 584.0, 98.88],
  ["M9", 584.0, 122.88], ["M9", 584.0, 126.88], ["M9", 584.0, 130.88],
  ["M9", 624.0, 2.88], ["M9", 624.0, 6.88], ["M9", 624.0, 10.88], ["M9", 624.0, 14.88], ["M9", 624.0, 18.88],
  ["M9", 624.0, 42.88], ["M9", 624.0, 46.88], ["M9", 624.0, 50.88], ["M9", 624.0, 54.88], ["M9", 624.0, 58.88],
  ["M9", 624.0, 82.88], ["M9", 624.0, 86.88], ["M9", 624.0, 90.88], ["M9", 624.0, 94.88], ["M9", 624.0, 98.88],
  ["M9", 624.0, 122.88], ["M9", 624.0, 126.88], ["M9", 624.0, 130.88],
]
