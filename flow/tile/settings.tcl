# ----------------------------------------------------------------------------
# settings.tcl : tile settings by stage
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The core is sized for 58% of the cells after the scan swap. Taps, port
# buffers and repair buffers come on top, about 3 points at placement, which
# the margin allows for.
set ::core_utilization    0.58
set ::utilization_margin  0.05

# Channel and east margin of the engine, which set the strip height
set ::engine_channel      6.0
set ::engine_east_margin  6.0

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

# ---- Routing ---------------------------------------------------------------

# M1 holds only the cells' own pins.
set ::signal_layers       M2-M5
set ::clock_layers        M4-M5
set ::top_signal_layer    M5
set ::top_supply_layer    M5
