# ----------------------------------------------------------------------------
# settings_fold.tcl : engine settings of the two-row outline
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# Two rows of four tiles beside a west region of full height. The central
# channel is a multiple of eight rows, so the north row's pins stay on
# their tracks, and the mirrored south row stands 0.216 um (four sites,
# half an M5 pitch) east of the 0.432 um grid, so its M5 pins land on
# theirs.
set ::fold_central_channel 6.48
set ::fold_mirror_shift    0.216

# The east margin carries the U-turn of the feed, drain and scan nets
# between tiles 3 and 4.
set ::east_margin          8.64

# The logic zone between the ring tiers and tile 0 holds the drain
# collector, normalizer and output.
set ::logic_zone           12.0

# The sink pair stands this far (um) west of the west region's edge, which
# leaves room for the turn registers by tile 7, and the turn registers this
# far west of tile 7.
set ::sink_clearance       6.48
set ::turn_clearance       2.5

# ---- Power grid ------------------------------------------------------------

# The fold carries the strip's power on fewer bumps of the same pitch. With
# the release grid its static drop at FF reached 1.92% on VDD and 1.95% on
# VSS, at tile 0, over the engine's 1.8% share. M7 straps at half the
# pitch, as in the 1.25 GHz grade, shorten the path from the bumps' M9
# straps down to the tiles' M5 pins.
set ::m7_pitch             5.4

# ---- Clock tree ------------------------------------------------------------

# The turn registers' clock chain stands by the northmost turn register,
# next to tile 7's clock pin on the central channel.
set ::turn_chain_north 1

# The chain's last buffer stands at the turn registers' centre. By the
# northmost register it drove the wire down the whole span of eight
# registers, and their clock pins reached 67 ps of transition at TT on
# the first routed layout, over the 60 ps limit.
set ::turn_driver_centre 1

# ---- Repair after routing --------------------------------------------------

# The U-turn nets between tiles 3 and 4 reached up to 347 ps of slew at SS
# on the first routed layout, over the tile's 320 ps limit. They stay as
# routed up to the repair after routing, which buffers every one of them in
# the east margin, with two to five buffers a net. Only those over the limit
# need one. The repair buffers the others as well because it also guards
# nets into and over the tiles against crosstalk, which no limit asks for.
# Released earlier, they were buffered at placement and spread the tile
# clock pins by 90 ps.
set ::buffer_row_turns 1
