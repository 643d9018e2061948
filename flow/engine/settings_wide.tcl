# ----------------------------------------------------------------------------
# settings_wide.tcl : engine settings with 256x256 ring SRAMs
# ----------------------------------------------------------------------------

# ---- Floorplan -------------------------------------------------------------

set ::sram_masters        {fakeram7_256x256 fakeram7_128x64}

# The derivative keeps the strip's outline, so the west region keeps its
# width whatever the synthesized area.
set ::fixed_west_width    222.912

# A ring pair's channel meets 2 x 523 pins and about 790 nets leave it, so
# it is twice the strip's. The sink pair keeps the strip's 12 um.
set ::pin_channel         24.0
set ::sink_channel        12.0

# The sink pair keeps the strip's place (x, um). The pins take the strip's
# places from its floorplan.
set ::strip_sink_x        137.7

# ---- Clock tree ------------------------------------------------------------

# On the first layout with the strip's pins the builder padded the branch to
# the tiles with three BUFx8 stages that run back and forth over tile 0,
# which put the latest tile clock pin 357 ps and the latest flop 592 ps from
# the root at SS, over the 340 and 580 ps budgets. Clusters of at most 30 um
# kept that branch on BUFx12f cells in the 1.25 GHz grade.
set_cts_config -sink_clustering_max_diameter 30

# With that bound the latest tile pin (u_tile_7, which also drives the turn
# registers' chain) still read 343.0 ps at SS and the latest flop 575.5 ps.
# Clock buffers and clock gates of the SLVT flavour, as in the 1.25 GHz
# grade, take about 40 ps off the trunk.
set ::clock_tree_vt _SL
