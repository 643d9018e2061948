# ----------------------------------------------------------------------------
# engine_wide_power.toml : 256x256 ring derivative, power and IR drop at one corner
# ----------------------------------------------------------------------------

include = "signoff/engine_wide.toml"
name    = "engine_wide-power-$corner"

[vars]
corner = "SS"

# Each tile counts with the power of a tile run beside this one that names
# the same GDS. Give each corner a folder of its own for the tile's run and
# this one, and check the note on the tile's power, since a tile run
# directly under build/signoff is seen as well.
[power]
corner = "$corner"
