# ----------------------------------------------------------------------------
# flat_timing.tcl : tile port slack, flat or through tile models
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib]
source $flow_lib/common.tcl

set view        $::env(TIMING_VIEW)
set corner      $::env(TIMING_CORNER)
set output      $::env(TIMING_OUTPUT)
set tiles       8

proc check_fail {message} {
  puts "FAIL  check-flat-timing: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    check_fail "missing input $path"
  }
  puts "timing: reading $path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
}

# ----------------------------------------------------------------------------
# Estimated parasitics of a placed level
# ----------------------------------------------------------------------------

if {$view eq "estimate"} {
  foreach master {fakeram_256x128 fakeram7_128x64} {
    dict lappend ::extra_libs $corner $::platform_dir/lib/NLDM/$master.lib
  }
  if {[info exists ::env(TIMING_TILE_LIB)]} {
    need_file $::env(TIMING_TILE_LIB)
    dict lappend ::extra_libs $corner $::env(TIMING_TILE_LIB)
  }
  read_libraries $corner
  need_file $::env(TIMING_DB)
  read_db $::env(TIMING_DB)
  set_layer_parasitics
  estimate_parasitics -placement -spef_file $output
  write_verilog $::env(TIMING_NETLIST_OUT)
  exit 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach master {fakeram_256x128 fakeram7_128x64} {
  dict lappend ::extra_libs $corner $::platform_dir/lib/NLDM/$master.lib
}
if {$view eq "model"} {
  need_file $::env(TIMING_TILE_LIB)
  dict lappend ::extra_libs $corner $::env(TIMING_TILE_LIB)
}
read_libraries $corner

if {$view eq "flat"} {
  need_file $::env(TIMING_TILE_NETLIST)
  read_verilog $::env(TIMING_TILE_NETLIST)
}
need_file $::env(TIMING_ENGINE_NETLIST)
read_verilog $::env(TIMING_ENGINE_NETLIST)
link_design swa_engine

need_file $::env(TIMING_ENGINE_SPEF)
read_spef $::env(TIMING_ENGINE_SPEF)
if {$view eq "flat"} {
  need_file $::env(TIMING_TILE_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(TIMING_TILE_SPEF)
  }
}

# Port budgets follow the built tree, so the constraints must know of it
# before they are read.
set propagated [expr {$::env(TIMING_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
need_file $::env(TIMING_SDC)
read_constraints $::env(TIMING_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Tile port pins
# ----------------------------------------------------------------------------

# Every input of every tile, and the outputs of tile 0 that the top reads.
# Each path between tiles crosses exactly one of these pins.
set pins {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  foreach pin [get_pins u_tile_$tile/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk scan_en}} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input" || ($tile == 0 && [regexp {^(drain_out_|scan_out_w)} $name])} {
      lappend pins $pin
    }
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set check [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set handle [open $output w]
puts $handle "pin\tslack_ps"
set worst ""
set worst_slack 1e30
foreach pin $pins {
  set slack [get_property $pin $check]
  if {$slack eq "" || abs($slack) > 1e20} {
    set slack none
  } elseif {$slack < $worst_slack} {
    set worst_slack $slack
    set worst $pin
  }
  puts $handle "[get_full_name $pin]\t$slack"
}
close $handle
puts "timing: $view $corner, [llength $pins] tile port pins written to $output"

if {$worst ne ""} {
  report_checks -through $worst -path_delay $delay -format full_clock_expanded -digits 2 \
    > [file rootname $output].worst.rpt
}
