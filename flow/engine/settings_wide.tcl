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
