# ----------------------------------------------------------------------------
# settings_fast.tcl : tile settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The outline of release 1.2, so that the grade drops into the same strip
set ::fixed_width         52.704

