# ----------------------------------------------------------------------------
# power.tcl : tile rails and M5 supply straps
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins, which the engine's M6 straps
# cross. A VDD and VSS pair repeats every 4.32 um, and the pairs are set so
# the middle of the north edge falls between two pairs for clk and scan_en.
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   4.32
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set tile_width    [expr {double([[[ord::get_db_block] getCoreArea] dx]) / [[ord::get_db_block] getDefUnits]}]
set strap_offset  [expr {fmod($tile_width / 2 + $strap_pitch / 2 - $pair_width / 2, $strap_pitch)}]
set strap_offset  [expr {round($strap_offset * 1000) / 1000.0}]

define_pdn_grid -name tile_grid -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
pdngen
