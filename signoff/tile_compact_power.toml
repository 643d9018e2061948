# ----------------------------------------------------------------------------
# tile_compact_power.toml : area-recovered tile power and IR drop at one corner
# ----------------------------------------------------------------------------

include = "signoff/tile_compact.toml"
name    = "tile_compact-power-$corner"

[vars]
corner = "SS"

# Run with lvs as well, so that the report names the GDS and the engine's
# run at the same corner can count each tile with this power.
[power]
corner = "$corner"
