# ----------------------------------------------------------------------------
# abstract.tcl : tile abstract and models from the placed tile
# ----------------------------------------------------------------------------

# Models are written from the constraints without set_driving_cell
source [file join [file dirname [file dirname [file normalize [info script]]]] lib corners.tcl]
set results_dir $::env(RESULTS_DIR)
set ::sdc_file $results_dir/swa_tile.abstract.sdc
write_constraints_without_drivers $::env(SDC_FILE) $::sdc_file

set ::stage_input $results_dir/3_place.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

estimate_parasitics -placement

set corner_name [string tolower $::corner]
write_timing_model -library_name swa_tile_$corner_name -cell_name swa_tile \
  $::results_dir/swa_tile_$corner_name.lib

# The engine routes over the tiles on M6 and M7 only, so every layer that the
# tile uses is closed over the whole tile, apart from the pins.
if {$::corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::results_dir/swa_tile.lef
}
