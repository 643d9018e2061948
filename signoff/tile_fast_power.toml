# ----------------------------------------------------------------------------
# tile_fast_power.toml : 1.25 GHz tile power and IR drop at one corner
# ----------------------------------------------------------------------------

include = "signoff/tile_fast.toml"
name    = "tile_fast-power-$corner"

[vars]
corner = "SS"

# Run with lvs as well, so that the report names the GDS and the engine's
# run at the same corner can count each tile with this power.
[power]
corner = "$corner"
