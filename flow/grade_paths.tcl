# ----------------------------------------------------------------------------
# grade_paths.tcl : failing setup paths of a level at another period
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set ::sdc_file $::env(SDC_FILE)
if {[string match engine* $level]} {
  read_engine_macro_views [list $corner]
}

open_stage $::env(CHECK_INPUT) [list $corner]
read_spef $::env(CHECK_SPEF)
read_constraints_on_tree

# ----------------------------------------------------------------------------
# Every endpoint below the slack bound, with its worst path
# ----------------------------------------------------------------------------

set slack_bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
            -slack_max $slack_bound -sort_by_slack]
set out [open $::env(PATHS_OUT) w]
puts $out "slack_ps\tstages\tstart\tend\tcells\tinstances"
foreach end $ends {
  set path [$end path]
  set pins [lreverse [$path pins]]
  set first 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_property [lindex $pins $index] is_register_clock]} {
      set first $index
    }
  }
  set pins [lrange $pins $first end]
  set cells {}
  set instances {}
  set last ""
  foreach pin $pins {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && $cell ne "" && $inst ne $last} {
      lappend cells [$cell name]
      lappend instances [get_full_name $inst]
      set last $inst
    }
  }
  set start [get_full_name [lindex $pins 0]]
  set finish [get_full_name [lindex $pins end]]
  puts $out [format "%.1f\t%d\t%s\t%s\t%s\t%s" [expr {[$end slack] * 1e12}] [llength $cells] \
               $start $finish [join $cells ,] [join $instances ,]]
}
close $out
puts "grade paths: [llength $ends] endpoints below $slack_bound at $corner"
