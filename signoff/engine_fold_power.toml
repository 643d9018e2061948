# ----------------------------------------------------------------------------
# engine_fold_power.toml : engine in two rows, power and IR drop at one corner
# ----------------------------------------------------------------------------

include = "signoff/engine_fold.toml"
name    = "engine_fold-power-$corner"

[vars]
corner = "SS"

# Each tile counts with the power of the run at tile_report, by default the
# tile's own sign-off run at TT. A run at another corner must be given the
# tile's run of that corner with -D tile_report=..., as the power-corners
# targets do, or the tile counts with its typical power.
[power]
corner = "$corner"
