# ----------------------------------------------------------------------------
# power.tcl : engine grid from rails to M9
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 straps follow the tile's own grid. M6 crosses the tiles' M5
# supply pins, and M7 to M9 carry the supply from the bumps, whose pads sit
# over the M9 straps. M8 and M9 carry nothing else. Straps of 1.6 um on
# M8 and M9 need 1.0 um to their neighbours by the kit's spacing table.
define_pdn_grid -name engine_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid engine_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid engine_grid -layer M7 -width 0.544 -spacing 0.128 -pitch $::m7_pitch -offset 2.0
add_pdn_stripe -grid engine_grid -layer M8 -width 1.6   -spacing 1.0   -pitch $::m8_pitch -offset 4.0
add_pdn_stripe -grid engine_grid -layer M9 -width 1.6   -spacing 1.0   -pitch 20.0 -offset 4.0

# Cut pitches above M6 keep pdngen's via arrays within the kit's via
# spacing rules, which its defaults break.
add_pdn_connect -grid engine_grid -layers {M1 M2}
add_pdn_connect -grid engine_grid -layers {M2 M5}
add_pdn_connect -grid engine_grid -layers {M5 M6}
add_pdn_connect -grid engine_grid -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid engine_grid -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid engine_grid -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The tiles' supply pins are their M5 straps, which the M6 straps join.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells {swa_tile} -halo 0
add_pdn_connect -grid tile_grid -layers {M5 M6}

# The SRAMs' supply pins are M4 stripes along their length, crossed here by
# M5 straps that the M6 straps join.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $::sram_masters -halo 1.0
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen
