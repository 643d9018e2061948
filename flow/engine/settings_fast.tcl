# ----------------------------------------------------------------------------
# settings_fast.tcl : engine settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The outline of release 1.2, so that the grade drops into the same strip
set ::fixed_west_width    222.912
