# ----------------------------------------------------------------------------
# settings_compact.tcl : tile settings of the area-recovered tile
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# Six 0.432 um columns off the release tile's 52.704 um
set ::fixed_width         50.112

# The released abstract whose west pins stay in place, whose east pins move
# with the east edge and whose north pins move with the middle
set ::released_pins       views/swa_tile.lef
