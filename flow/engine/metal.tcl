# ----------------------------------------------------------------------------
# metal.tcl : metal-only change on the spare-cell base
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/lib/route.tcl
source $::flow_dir/lib/eco.tcl
source $::flow_dir/lib/scan.tcl
source $::flow_dir/engine/settings.tcl

set ::sdc_file $::env(SDC_FILE)
set base_dir   $::env(METAL_BASE)
read_engine_macro_views {SS FF}
open_stage $base_dir/6_final.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
read_spef $base_dir/6_final.spef
read_constraints_on_tree
release_scan_enable
report_stage_corners 5_metal_base
report_violations 5_metal "on the base"

# Cells, nets and stop points of the changed registers' cones, synthesized
# onto the pool's masters
source $::env(METAL_CONES)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Fill, taps and every placed cell stay as they are. Only nets change.
set snapshot [design_snapshot]
global_route -start_incremental

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The database escapes bus brackets in instance names, the netlist does not.
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" name
  return $name
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input but its clock and scan pins sits on a
# tie net.
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Takes the free spare of a master nearest to a point
proc take_spare {master point} {
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    flow_fail "no free spare of $master is left"
  }
  set best ""
  set best_distance -1
  foreach inst [dict get $::free $master] {
    set d [distance $point [inst_center $inst]]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}

set changed_registers {}
set new_registers {}
foreach register $::eco_registers {
  lassign $register name base master kind clock pins
  if {$kind eq "changed"} {
    if {![dict exists $registers $base]} {
      flow_fail "changed register $base is not in the base"
    }
    lappend changed_registers [list [dict get $registers $base] $pins]
  } else {
    lappend new_registers [list $name $base $clock $pins]
  }
}

# The change's cells gather about the registers that it changes.
set sum_x 0
set sum_y 0
foreach entry $changed_registers {
  lassign [inst_center [lindex $entry 0]] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $changed_registers]
if {$count == 0} {
  flow_fail "the change names no register of the base"
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# A new register takes a spare scan flip-flop that the base already clocks
# from its domain and holds on a chain.
set register_clock [dict create]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set register_clock [sta::sta_to_db_inst $cell] $clock
  }
}

set taken {}
foreach entry $new_registers {
  lassign $entry name base clock pins
  set candidates {}
  foreach inst [dict get $free SDFHx1_ASAP7_75t_R] {
    if {[dict exists $register_clock $inst] && [dict get $register_clock $inst] eq $clock} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] == 0} {
    flow_fail "no free spare scan flip-flop on $clock"
  }
  set saved [dict get $free SDFHx1_ASAP7_75t_R]
  dict set free SDFHx1_ASAP7_75t_R $candidates
  set inst [take_spare SDFHx1_ASAP7_75t_R $centre]
  dict set free SDFHx1_ASAP7_75t_R [lsearch -all -inline -not -exact $saved $inst]
  dict set registers $base $inst
  lappend changed_registers [list $inst $pins]
  lappend taken [list $inst $name $centre]
}

# ----------------------------------------------------------------------------
# Stop points
# ----------------------------------------------------------------------------

# A port's own net is taken on the logic's side of its port buffer.
proc port_source_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "port $name has no net"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set pin [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "Y"}]
      return [[$inst findITerm $pin] getNet]
    }
  }
  return $net
}

set net_map [dict create]
foreach stop $::eco_stops {
  lassign $stop net kind name pin
  switch $kind {
    register {
      set base [base_name $name]
      if {![dict exists $registers $base]} {
        flow_fail "register $base of a cone is not in the database"
      }
      dict set net_map $net [output_net [dict get $registers $base] $pin]
    }
    port {
      dict set net_map $net [port_source_net $name]
    }
    macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        flow_fail "macro $name of a cone is not in the database"
      }
      dict set net_map $net [output_net $inst $pin]
    }
    constant {
      flow_fail "the cone needs a constant, and the pool holds no tie cell for logic"
    }
  }
}

proc cone_net {net} {
  if {![dict exists $::net_map $net]} {
    dict set ::net_map $net [odb::dbNet_create [ord::get_db_block] metal_net_[string trim $net _]]
  }
  return [dict get $::net_map $net]
}

# ----------------------------------------------------------------------------
# Cone cells onto spares
# ----------------------------------------------------------------------------

# Each cone cell aims at the mean of the placed pins that it meets, found
# in a few rounds, and takes the nearest free spare of its master.
set cone_position [dict create]
foreach cell $::eco_cells {
  dict set cone_position [lindex $cell 0] $centre
}

proc net_points {net} {
  set points {}
  if {[dict exists $::net_map $net]} {
    set db_net [dict get $::net_map $net]
    if {[llength [$db_net getITerms]] <= 40} {
      foreach iterm [$db_net getITerms] {
        lappend points [inst_center [$iterm getInst]]
      }
    }
  }
  return $points
}

set net_cells [dict create]
foreach cell $::eco_cells {
  lassign $cell name master pins
  dict for {pin net} $pins {
    dict lappend net_cells $net $name
  }
}
foreach register $changed_registers {
  lassign $register inst pins
  dict for {pin net} $pins {
    if {$pin eq "D"} {
      dict lappend net_cells $net [list register $inst]
    }
  }
}

for {set round 0} {$round < 8} {incr round} {
  foreach cell $::eco_cells {
    lassign $cell name master pins
    set points {}
    dict for {pin net} $pins {
      lappend points {*}[net_points $net]
      foreach other [dict get $net_cells $net] {
        if {[lindex $other 0] eq "register"} {
          lappend points [inst_center [lindex $other 1]]
        } elseif {$other ne $name} {
          lappend points [dict get $cone_position $other]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set cone_position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

set old_nets {}
set spare_of [dict create]
foreach cell $::eco_cells {
  lassign $cell name master pins
  set position [dict get $cone_position $name]
  set inst [take_spare $master $position]
  dict set spare_of $name $inst
  lappend taken [list $inst $name $position]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
}

# Register inputs. A taken spare flip-flop keeps its clock, scan enable and
# scan input.
foreach register $changed_registers {
  lassign $register inst pins
  dict for {pin net} $pins {
    if {$pin in {CLK QN}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [cone_net $net]
  }
}

# ----------------------------------------------------------------------------
# Nets left without a load
# ----------------------------------------------------------------------------

# The old next-state logic stays in place, and so do tie cells that no
# spare uses any more. A net that has lost every load keeps its driver and
# loses its wires, so that no cell is left without a connection.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set opened {}
foreach net [lsort -unique $old_nets] {
  if {[net_loads $net] > 0} {
    continue
  }
  lappend opened [$net getName]
  destroy_wires [list $net]
}

# ----------------------------------------------------------------------------
# Record of the change
# ----------------------------------------------------------------------------

set report [open $::results_dir/5_metal.spares.rpt w]
puts $report [format "%-26s %-22s %-34s %9s %9s %8s" spare master "cone cell" x y distance]
foreach entry $taken {
  lassign $entry inst name position
  lassign [inst_center $inst] x y
  puts $report [format "%-26s %-22s %-34s %9.3f %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [base_name $name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double([distance $position [list $x $y]]) / $dbu}]]
}
puts $report ""
puts $report "Nets left without a load"
foreach name $opened {
  puts $report "  $name"
}
close $report
puts "metal change: [llength $taken] spares taken, [llength $::eco_cells] cone cells,\
  [llength $new_registers] new and [expr {[llength $changed_registers] - [llength $new_registers]}] changed\
  registers, [llength $opened] nets opened"

if {[llength [changed_cells $snapshot]] > 0} {
  flow_fail "[llength [changed_cells $snapshot]] cells were added, moved or resized"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set nets [changed_nets $snapshot]
puts "5_metal: [llength $nets] nets to route again"
route_changed_nets 5_metal $nets
global_connect

# A diode would be a new cell, so an antenna violation stops the change.
set antennas [check_antennas]
if {$antennas > 0} {
  flow_fail "$antennas antenna violations after the metal change"
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# There is no repair after a metal-only change, so the result stands as the
# stage before the final one.
report_final_checks 5_eco
check_supply_pins
check_macros
report_stage_size 5_eco
save_stage 5_eco

extract_stage_parasitics 5_eco
release_scan_enable
report_violations 5_metal "after the change"
report_stage_corners 5_eco
