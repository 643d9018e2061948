# ----------------------------------------------------------------------------
# engine_compact_power.toml : area-recovered engine, power and IR drop at one corner
# ----------------------------------------------------------------------------

include = "signoff/engine_compact.toml"
name    = "engine_compact-power-$corner"

[vars]
corner = "SS"

# Each tile counts with the power of the run at tile_report, by default the
# tile's own sign-off run at TT. A run at another corner must be given the
# tile's run of that corner with -D tile_report=..., as the power-corners
# targets do, or the tile counts with its typical power.
[power]
corner = "$corner"
