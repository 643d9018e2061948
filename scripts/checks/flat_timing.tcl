# ----------------------------------------------------------------------------
# flat_timing.tcl : tile port slack, flat or through tile models
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib]
source $flow_lib/common.tcl
source [file join [file dirname [file normalize [info script]]] srams.tcl]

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
# Placement of the tiles and turn registers
# ----------------------------------------------------------------------------

# The engine database gives where each tile and turn register stands, so
# that the judge can tell rows and the side of the chain turn.
if {$view eq "layout"} {
  need_file $::env(TIMING_DB)
  read_db $::env(TIMING_DB)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set handle [open $output w]
  puts $handle "instance\tkind\torient\tx0_um\ty0_um\tx1_um\ty1_um"
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "swa_tile"} {
      set kind tile
    } elseif {[string match {scan_turn*} [$inst getName]]} {
      set kind turn
    } else {
      continue
    }
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.3f [expr {double($value) / $dbu}]
    }]
    puts $handle [join [list [$inst getName] $kind [$inst getOrient] {*}$corners] "\t"]
    incr count
  }
  close $handle
  puts "timing: layout of $count tiles and turn registers written to $output"
  exit 0
}

# ----------------------------------------------------------------------------
# Estimated parasitics of a placed level
# ----------------------------------------------------------------------------

if {$view eq "estimate"} {
  add_sram_libraries $corner
  if {[info exists ::env(TIMING_TILE_LIB)]} {
    need_file $::env(TIMING_TILE_LIB)
    dict lappend ::extra_libs $corner $::env(TIMING_TILE_LIB)
  }
  read_libraries $corner
  need_file $::env(TIMING_DB)
  read_db $::env(TIMING_DB)
  check_sram_models
  set_layer_parasitics
  estimate_parasitics -placement -spef_file $output
  write_verilog $::env(TIMING_NETLIST_OUT)
  exit 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

add_sram_libraries $corner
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
check_sram_models

need_file $::env(TIMING_ENGINE_SPEF)
read_spef $::env(TIMING_ENGINE_SPEF)
if {$view eq "flat"} {
  need_file $::env(TIMING_TILE_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(TIMING_TILE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Port budget anchors
# ----------------------------------------------------------------------------

# The engine's port budgets count from the register nearest the mean clock
# arrival. Sign-off takes that mean over the engine's own registers, since
# it times the tiles by their models. Flat, the tiles' registers would join
# the mean and move the anchor, so the flat view takes the register that the
# model view chose at the same corner.
set anchor_file $::env(TIMING_ANCHORS)
set model_anchors {}
if {$view eq "flat"} {
  need_file $anchor_file
  set handle [open $anchor_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength [split $line "\t"]] != 2} {
      check_fail "$anchor_file holds an unparsed line: $line"
    }
    dict set model_anchors {*}[split $line "\t"]
  }
  close $handle
}

# Every call of the mean-arrival helper comes through here. The helper is
# defined anew each time the constraints source it, so it is taken over
# after every source.
set anchors {}
set own_anchors {}
set anchor_misses {}

proc take_over_anchor {command code result op} {
  if {[info procs ::at_mean_arrival] eq ""} {
    return
  }
  if {[info commands ::sdc_mean_arrival] ne ""} {
    rename ::sdc_mean_arrival {}
  }
  rename ::at_mean_arrival ::sdc_mean_arrival
  interp alias {} ::at_mean_arrival {} ::anchor_at
}

proc reference_of {words} {
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    return none
  }
  return [get_full_name [lindex $words $index+1]]
}

proc anchor_at {clock} {
  set words [sdc_mean_arrival $clock]
  set name [get_name [get_clocks $clock]]
  if {$::view eq "flat"} {
    dict set ::own_anchors $name [reference_of $words]
    set words [list -clock $clock]
    set pin none
    if {[dict exists $::model_anchors $name]} {
      set pin [dict get $::model_anchors $name]
    } else {
      lappend ::anchor_misses "the model view gave no anchor for $name"
    }
    if {$pin ne "none"} {
      set object [get_pins -quiet $pin]
      if {[llength $object] != 1} {
        lappend ::anchor_misses "the model view's anchor $pin is not in the flat design"
      } else {
        lappend words -reference_pin $object
      }
    }
  }
  dict set ::anchors $name [reference_of $words]
  return $words
}

proc arrival_of {pin} {
  if {$pin eq "none"} {
    return "no reference pin"
  }
  set object [get_pins $pin]
  set early [get_property $object arrival_min_rise]
  set late  [get_property $object arrival_max_rise]
  return [format "%s, clock arrival %.1f ps early, %.1f ps late" $pin $early $late]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints must know of it
# before they are read.
set propagated [expr {$::env(TIMING_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
need_file $::env(TIMING_SDC)
trace add execution source leave take_over_anchor
read_constraints $::env(TIMING_SDC)
trace remove execution source leave take_over_anchor
if {$propagated} {
  set_propagated_clock [all_clocks]
}

foreach miss $anchor_misses {
  check_fail $miss
}
if {$view eq "flat" && [lsort [dict keys $anchors]] ne [lsort [dict keys $model_anchors]]} {
  check_fail "anchored clocks [dict keys $anchors] differ from the model view's [dict keys $model_anchors]"
}
dict for {clock pin} $anchors {
  puts "timing: anchor of $clock in the $view view at [arrival_of $pin]"
  if {$view eq "flat"} {
    puts "timing: anchor of $clock by the flat registers' own mean at [arrival_of [dict get $own_anchors $clock]]"
  }
}
if {$view eq "model"} {
  set handle [open $anchor_file w]
  dict for {clock pin} $anchors {
    puts $handle "$clock\t$pin"
  }
  close $handle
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

set handle [open $output w]
puts $handle "pin\tsetup_ps\thold_ps"
set worst [dict create setup {} hold {}]
set worst_slack [dict create setup 1e30 hold 1e30]
foreach pin $pins {
  set row [get_full_name $pin]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack none
    } elseif {$slack < [dict get $worst_slack $check]} {
      dict set worst_slack $check $slack
      dict set worst $check $pin
    }
    append row "\t$slack"
  }
  puts $handle $row
}
close $handle
puts "timing: $view $corner, [llength $pins] tile port pins written to $output"

foreach {check delay} {setup max hold min} {
  set pin [dict get $worst $check]
  if {$pin ne ""} {
    report_checks -through $pin -path_delay $delay -format full_clock_expanded -digits 2 \
      > [file rootname $output].$check.rpt
  }
}
