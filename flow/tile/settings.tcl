# ----------------------------------------------------------------------------
# settings.tcl : tile settings by stage
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The core is sized so that the routed tile fills 58%. Taps, port buffers,
# the clock tree and repair and hold buffers add about 8% to the cells of
# the scan netlist by routing, so the floorplan starts near 54%.
set ::core_utilization    0.58
set ::routed_growth       0.08
set ::utilization_margin  0.05

# The strip height stays as the first synthesis set it, 61 steps of 2.16 um
# (8 rows, 45 M4 tracks).
set ::strip_height        131.76

# The width follows the cells unless a grade keeps an earlier outline (um).
set ::fixed_width         ""

# Sign-off wants every cell within 30 um of a tap along both wells. At this
# distance a row has a tap every 50 um, offset by 25 um from its neighbours,
# and the row-end caps are taps too, so no cell is more than 25 um from a tap
# in its own row.
set ::tap_distance        25.0

# The tile has no synchronizer, so every flop takes scan.
set ::scan_exclude        {}

# ---- Placement -------------------------------------------------------------

# A little above the utilization, so cells spread evenly and leave room
# for repair buffers
set ::place_density       0.65

# A scan link into another clock branch costs this much extra length (um)
# when chains are ordered.
set ::scan_branch_penalty 8.0

# ---- Routing ---------------------------------------------------------------

# M1 holds only the cells' own pins.
set ::signal_layers       M2-M5
set ::clock_layers        M4-M5
set ::top_signal_layer    M5
set ::top_supply_layer    M5

# ---- Speed grade -----------------------------------------------------------

# A grade other than the release one changes the settings above in a file
# of its own.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $::flow_dir/tile/settings_$::env(GRADE).tcl
}
