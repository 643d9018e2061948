# ----------------------------------------------------------------------------
# floorplan.tcl : tile outline, rows, taps, grid, pins and scan flops
# ----------------------------------------------------------------------------

set ::stage_input ""
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ----------------------------------------------------------------------------
# Strip height and tile width
# ----------------------------------------------------------------------------

set cell_area [scan_cell_area $::scan_exclude]
set tile_area [expr {$cell_area * (1.0 + $::routed_growth) / $::core_utilization}]

# Width in steps of 0.432 um (8 sites, 9 M5 tracks), so pins and straps stay
# on their grids when the tile is placed on the same steps in the engine.
set width_step 432
set dbu [[ord::get_db_block] getDefUnits]
set height_dbu [expr {round($::strip_height * $dbu)}]
set width_dbu  [expr {int(ceil($tile_area * $dbu * $dbu / $height_dbu / $width_step)) * $width_step}]
if {$::fixed_width ne ""} {
  set width_dbu [expr {round($::fixed_width * $dbu)}]
}
set height [expr {double($height_dbu) / $dbu}]
set width  [expr {double($width_dbu) / $dbu}]
puts [format "tile outline: cell area %.1f um2, core %.3f x %.3f um" $cell_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $::tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $::flow_dir/tile/power.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge pins keep 1 um from the corners. clk and scan_en share the 2 um at the
# middle of the north edge.
set corner_margin 1.0
set middle [expr {$width / 2}]
set spans [dict create \
  west  [list $corner_margin [expr {$height - $corner_margin}]] \
  east  [list $corner_margin [expr {$height - $corner_margin}]] \
  north [list [expr {$middle - 1.0}] [expr {$middle + 1.0}]]]
place_pins_from_file $::flow_dir/pins.cfg tile $spans

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap scan_en $::scan_exclude
global_connect

# ----------------------------------------------------------------------------
# Feed and drain register regions
# ----------------------------------------------------------------------------

# The feed register stands by the west edge and the drain register by the
# east edge, so a path between neighbours crosses a whole tile before its
# capture flop, which is the hold margin for the later eastern clock.

# Each region is sized so that its flops fill half of it, and is at least
# 1.728 um wide, which holds one SDFHx1 beside the row-end tap in every row.
# The placer keeps other cells out of a region, so it is kept narrow.
set region_fill      0.5
set region_min_width 1.728
edge_region feed_register  west [register_cells {feed_out_*}]  $region_fill $region_min_width
edge_region drain_register east [register_cells {drain_out_*}] $region_fill $region_min_width

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# The scan inputs stay open until the chains are stitched after placement.
check_endpoints $::results_dir/2_floorplan.endpoints.rpt {/SI$}
report_stage_design 2_floorplan
save_stage 2_floorplan
