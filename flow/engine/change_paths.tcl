# ----------------------------------------------------------------------------
# change_paths.tcl : slack into the registers of a metal-only change
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/engine/settings.tcl

set ::sdc_file $::env(SDC_FILE)
read_engine_macro_views {SS FF}
open_stage $::env(CHANGE_DB) {SS FF}
read_spef $::env(CHANGE_SPEF)
read_constraints_on_tree

# Registers by their base name, as the change's register list gives them,
# or by the spare that carries a new one
set names {}
set in [open $::env(CHANGE_REGISTERS)]
foreach line [split [read $in] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend names $line
  }
}
close $in

set out [open $::env(CHANGE_REPORT) w]
puts $out [format "%-32s %-30s %9s %9s %9s %9s" register cell "setup SS" "hold SS" "setup FF" "hold FF"]
foreach name [concat $names [split $::env(CHANGE_EXTRA) " "]] {
  if {$name eq ""} {
    continue
  }
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]*/D"]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet $name/D]
  }
  if {[llength $pins] != 1} {
    puts $out [format "%-32s %s" $name "not in this database"]
    continue
  }
  set row {}
  foreach corner {SS FF} {
    foreach delay {max min} {
      # A spare's data input on a tie net has no path.
      set path [find_timing_paths -to $pins -path_delay $delay -corner $corner]
      if {[llength $path] == 0} {
        lappend row none
      } else {
        lappend row [format %.1f [get_property $path slack]]
      }
    }
  }
  lassign $row setup_ss hold_ss setup_ff hold_ff
  puts $out [format "%-32s %-30s %9s %9s %9s %9s" $name [get_full_name [get_cells -of_objects $pins]] \
    $setup_ss $hold_ss $setup_ff $hold_ff]
}
close $out
set in [open $::env(CHANGE_REPORT)]
puts [read $in]
close $in
