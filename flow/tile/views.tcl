# ----------------------------------------------------------------------------
# views.tcl : tile LEF and timing model for one corner
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/tile/settings.tcl

set corner $::env(CORNER)
set views_dir $::results_dir/views
file mkdir $views_dir

# Each corner is written in a session of its own. With several corners
# loaded the fast model takes the slow clock-to-output delays.
set ::sdc_file $views_dir/swa_tile_$corner.sdc
write_constraints_without_drivers $::env(SDC_FILE) $::sdc_file
open_stage $::results_dir/6_final.odb [list $corner]
read_spef $::results_dir/6_final.spef
read_constraints_on_tree

# Shift paths through SI and SE keep their arcs, so the engine's shift mode
# times the chains across the tiles.
release_scan_enable

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name swa_tile_$corner -cell_name swa_tile \
  $views_dir/swa_tile_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The engine routes over the tiles on M6 and M7 only, so every layer that
# the tile uses is closed over the whole tile, apart from the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/swa_tile.lef
}
