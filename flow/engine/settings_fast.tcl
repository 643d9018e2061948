# ----------------------------------------------------------------------------
# settings_fast.tcl : engine settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The outline of release 1.2, so that the grade drops into the same strip
set ::fixed_west_width    222.912

# ---- Power grid ------------------------------------------------------------

# At 1.25 GHz the static drop of VSS at FF reached 1.89% with the release
# grid, over the engine's 1.8% share. M8 straps at half the pitch brought it
# to 1.52% (run 13). M8 carries power only, and the M9 pins stay as they are.
set ::m8_pitch            5.4
