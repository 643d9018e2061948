# ----------------------------------------------------------------------------
# abstract.tcl : tile LEF and timing model for one corner
# ----------------------------------------------------------------------------

# The model is written from the constraints without set_driving_cell,
# because the driving cell on the clock port would be counted into every arc
# and make hold at the engine look better than flat timing.
set results_dir $::env(RESULTS_DIR)
set ::sdc_file $results_dir/swa_tile.abstract.sdc
set input [open $::env(SDC_FILE)]
set output [open $::sdc_file w]
set skipping 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $output $line
  }
  if {$skipping && ![regexp {\\$} $line]} {
    set skipping 0
  }
}
close $input
close $output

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
