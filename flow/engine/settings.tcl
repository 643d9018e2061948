# ----------------------------------------------------------------------------
# settings.tcl : engine settings by stage
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

# The west region holds the SRAMs and the top's cells at 52% once routed,
# and is at least the ring row and a logic zone wide. Taps, repair, port and
# hold buffers and the clock tree add about 38% to the top's own cells of the
# scan netlist by routing.
set ::core_utilization    0.52
set ::routed_growth       0.38
set ::utilization_margin  0.03
set ::logic_zone          20.0

# The west region follows the cells unless a grade keeps an earlier
# outline (um).
set ::fixed_west_width    ""

# Tiles stand in a row with channels of at most 10 um, and the tile chains
# turn in the east margin.
set ::channel             6.0
set ::east_margin         6.0

# Ring pairs face each other across a channel for their pins' buffers.
# Rows stop short of every macro by the halo. Taps as in the tile.
set ::pin_channel         12.0
set ::macro_halo          1.0
set ::tap_distance        25.0

# Synchronizer first stages stay plain flops, so no chain ends on one. The
# chains' turn registers stay plain flops in the east margin.
set ::scan_exclude        {*sync*u_stage1 scan_turn*}

# Pitch of the M7 and M8 strap pairs (um)
set ::m7_pitch            10.8
set ::m8_pitch            10.8

# ---- Placement -------------------------------------------------------------

set ::place_density       0.60

# A scan link into another clock branch costs this much extra length (um)
# when chains are ordered.
set ::scan_branch_penalty 8.0

# ---- Clock tree ------------------------------------------------------------

# Clock buffers between tile 7's clock pin and the chains' turn registers,
# about the tile's own tree delay at SS
set ::turn_clock_stages   6

# ---- Routing ---------------------------------------------------------------

# M8 and M9 carry power only.
set ::signal_layers       M2-M7
set ::clock_layers        M4-M7
set ::top_signal_layer    M7
set ::top_supply_layer    M9

# ---- Speed grade -----------------------------------------------------------

# A grade other than the release one changes the settings above in a file
# of its own.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $::flow_dir/engine/settings_$::env(GRADE).tcl
}
