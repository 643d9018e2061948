# ----------------------------------------------------------------------------
# settings.tcl : engine settings by stage
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The west region holds the SRAMs and the top's cells at 52%, and is at least
# the ring row and a logic zone wide.
set ::core_utilization    0.52
set ::utilization_margin  0.03
set ::logic_zone          20.0

# Tiles stand in a row with channels of at most 10 um, and the tile chains
# turn in the east margin.
set ::channel             6.0
set ::east_margin         6.0

# Ring pairs face each other across a channel for their pins' buffers.
# Rows stop short of every macro by the halo. Taps as in the tile.
set ::pin_channel         12.0
set ::macro_halo          1.0
set ::tap_distance        25.0

# Synchronizer first stages stay plain flops, so no chain ends on one.
set ::scan_exclude        {*sync*u_stage1}

# ---- Placement -------------------------------------------------------------

set ::place_density       0.60

# ---- Routing ---------------------------------------------------------------

# M8 and M9 carry power only.
set ::signal_layers       M2-M7
set ::clock_layers        M4-M7
set ::top_signal_layer    M7
set ::top_supply_layer    M9
