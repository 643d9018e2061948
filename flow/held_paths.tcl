# ----------------------------------------------------------------------------
# held_paths.tcl : slack and buffers behind the held registers
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl

set ::sdc_file $::env(HELD_SDC)
open_stage $::env(HELD_DB) [list $::env(HELD_CORNER)]
read_spef $::env(HELD_SPEF)
read_constraints_on_tree

# ----------------------------------------------------------------------------
# Buffer tree from each register to the cells it feeds
# ----------------------------------------------------------------------------

# Buffers and inverters that repair put between a register and its loads
# are counted, and the input pins of the first other cells behind them.
proc fanout_tree {pin} {
  set buffers 0
  set loads 0
  set front [list $pin]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set net [get_nets -of_objects $driver]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_property [get_cells -of_objects $load] ref_name]
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          incr buffers
          lappend next [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        } else {
          incr loads
        }
      }
    }
    set front [join $next]
  }
  return [list $buffers $loads]
}

set registers [get_cells -hierarchical $::env(HELD_REGISTERS)]
if {[llength $registers] == 0} {
  flow_fail "no register matches $::env(HELD_REGISTERS)"
}

set out [open $::env(HELD_OUT) w]
puts $out "register\tcell\tbuffers\tinput_pins\tworst_slack_ps"
# Slack is in the libraries' unit of time, ps
set worst 1e9
foreach register $registers {
  set output [get_pins -of_objects $register -filter "direction == output"]
  lassign [fanout_tree $output] buffers loads
  set paths [find_timing_paths -through $output -path_delay max]
  if {[llength $paths] == 0} {
    flow_fail "no path through [get_full_name $output]"
  }
  set slack [get_property [lindex $paths 0] slack]
  set worst [expr {min($worst, $slack)}]
  puts $out [format "%s\t%s\t%d\t%d\t%.1f" [get_full_name $register] [get_property $register ref_name] \
               $buffers $loads $slack]
}
close $out
puts [format "held paths: %d registers at %s, worst setup slack %.1f ps" [llength $registers] \
        $::env(HELD_CORNER) $worst]
