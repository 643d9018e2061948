# ----------------------------------------------------------------------------
# pool_power.tcl : leakage and clock power of the spare pool at TT
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/engine/settings.tcl

set ::sdc_file $::env(SDC_FILE)
read_engine_macro_views {TT}
open_stage $::results_dir/6_final.odb {TT}
read_spef $::results_dir/6_final.spef
read_constraints_on_tree

# Tie cells hold every free spare's inputs, so a free gate only leaks. A
# spare flip-flop's clock pin toggles with its leaf net whether it is taken
# or not.
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFFH)} $master]} {
    dict lappend groups flops $name
  } elseif {[regexp {^TIE} $master]} {
    dict lappend groups ties $name
  } else {
    dict lappend groups gates $name
  }
}

set out [open $::results_dir/pool_power.txt w]
puts $out [format "%-8s %6s %12s %12s %12s %12s" group cells internal switching leakage total]
set corner [sta::cmd_corner]
foreach group {gates flops ties} {
  set power {0 0 0 0}
  foreach name [dict get $groups $group] {
    set cell [get_cells $name]
    set power [lmap sum $power part [sta::instance_power $cell $corner] {expr {$sum + $part}}]
  }
  lassign $power internal switching leakage total
  puts $out [format "%-8s %6d %12.6f %12.6f %12.6f %12.6f" $group [llength [dict get $groups $group]] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $out "mW at TT, default activity on data nets, clock activity from the clocks"
close $out
set in [open $::results_dir/pool_power.txt]
puts [read $in]
close $in
