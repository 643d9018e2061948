# ----------------------------------------------------------------------------
# synth_pool.tcl : gatesyn synthesis onto the spare pool's masters
# ----------------------------------------------------------------------------

# The level's own script runs as it is. Its one set_dont_use call is
# extended so that every cell but the pool's masters is barred.
rename set_dont_use set_dont_use_level

proc set_dont_use {cells} {
    set_dont_use_level $cells
    set_dont_use_level *
    unset_dont_use $::env(SYNTH_ONLY)
}

source tools/synth.tcl
