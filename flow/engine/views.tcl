# ----------------------------------------------------------------------------
# views.tcl : engine LEF and timing model for one corner
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/engine/settings.tcl

set corner $::env(CORNER)
set views_dir $::results_dir/views
file mkdir $views_dir

# Each corner is written in a session of its own, with the tile's model of
# the same corner. With several corners loaded the fast model takes the
# slow clock-to-output delays.
set ::sdc_file $views_dir/swa_engine_$corner.sdc
write_constraints_without_drivers $::env(SDC_FILE) $::sdc_file
read_engine_macro_views [list $corner]
open_stage $::results_dir/6_final.odb [list $corner]
read_spef $::results_dir/6_final.spef
read_constraints_on_tree

# Shift paths through SI and SE keep their arcs, so the scan ports are
# timed at the next level in shift mode too.
release_scan_enable

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name swa_engine_$corner -cell_name swa_engine \
  $views_dir/swa_engine_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Signals use M1 to M7 and the grid M8 and M9, so every layer is closed
# over the whole engine, apart from the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/swa_engine.lef
}
