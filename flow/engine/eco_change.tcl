# ----------------------------------------------------------------------------
# eco_change.tcl : functional change on the frozen engine database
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
set base_dir   $::env(ECO_BASE)
read_engine_macro_views {SS FF}
open_stage $base_dir/6_final.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
read_spef $base_dir/6_final.spef
read_constraints_on_tree
release_scan_enable
report_stage_corners 5_eco_base

# Cells, nets and stop points of the changed registers' cones
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------

# The snapshot is taken with the fill in, so removed fill is not counted as
# a changed cell. Fill comes back once the new cells are placed and routed.
set snapshot [design_snapshot]
remove_fillers
global_route -start_incremental

# The database escapes bus brackets in instance names, the netlist does not.
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" name
  return $name
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Each flop is a scan flop, as in the frozen engine, except the first stage
# of a synchronizer.
set new_cells {}
set new_flops {}
set changed_flops {}
foreach register $::eco_registers {
  lassign $register name base master kind clock pins
  if {$kind eq "changed"} {
    if {![dict exists $registers $base]} {
      flow_fail "changed register $base is not in the frozen database"
    }
    lappend changed_flops [dict get $registers $base]
    continue
  }
  if {[dict exists $registers $base]} {
    flow_fail "new register $base is already in the frozen database"
  }
  if {![scan_excluded $name $::scan_exclude]} {
    set master [scan_twin $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set registers $base $inst
  lappend new_cells $inst
  lappend new_flops [list $inst $clock]
}

# ----------------------------------------------------------------------------
# Stop points
# ----------------------------------------------------------------------------

# A port's own net is taken on the logic's side of its port buffer: after
# the buffer of an input, before the buffer of an output.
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
set tie_count 0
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
      set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr tie_count]]
      lappend new_cells $inst
      dict set net_map $net [output_net $inst [expr {$name eq "1" ? "H" : "L"}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

proc cone_net {net} {
  if {![dict exists $::net_map $net]} {
    set name eco_net_[string trim $net _]
    dict set ::net_map $net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $::net_map $net]
}

foreach cell $::eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
  if {$inst eq "NULL"} {
    flow_fail "cell $name of $master cannot be created"
  }
  lappend new_cells $inst
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
}

# Register inputs. The old D net of a changed register is kept for the sweep.
set old_nets {}
foreach register $::eco_registers {
  lassign $register name base master kind clock pins
  set inst [dict get $registers $base]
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
# Sweep
# ----------------------------------------------------------------------------

# A gate whose outputs drive nothing is removed, and its inputs are looked
# at in turn. Registers, macros and ports stop the sweep.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set swept {}
set destroyed [dict create]
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net] || [net_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [is_register $driver]} {
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $other ne $net && [net_loads $other] > 0} {
      set busy 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$busy} {
    continue
  }
  lappend swept "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}

set report [open $::results_dir/5_eco_change.cells.rpt w]
puts $report "Cells added"
foreach inst $new_cells {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "Cells swept"
foreach cell $swept {
  puts $report "  $cell"
}
close $report
puts "eco change: [llength $new_cells] cells added, [llength $swept] swept,\
  [llength $new_flops] new flops, [llength $changed_flops] changed"

# ----------------------------------------------------------------------------
# Start positions
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, so that
# the legalizer moves it only a short way.
proc placed_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getName] in {clk pclk} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $::position $cell]} {
        lappend points [dict get $::position $cell]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [port_center [$bterm getName]]
    }
  }
  return $points
}

set ::position [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set ::position $inst [inst_center $inst]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set points [placed_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set ::position $inst [list [expr {int($sum_x / [llength $points])}] \
      [expr {int($sum_y / [llength $points])}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $::position $inst]} {
    flow_fail "no start position for [$inst getName]"
  }
  lassign [dict get $::position $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock leaves and scan
# ----------------------------------------------------------------------------

# Each new flop takes the clock net, and the scan enable net, of the nearest
# frozen flop of its own clock.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_flop {inst candidates} {
  set here [dict get $::position $inst]
  set best ""
  set best_distance -1
  foreach flop $candidates {
    set d [distance $here [inst_center $flop]]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $flop
      set best_distance $d
    }
  }
  return $best
}

set domain_flops [dict create]
foreach clock {clk pclk} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domain_flops $clock $flops
}

# The chain link after a frozen flop is cut when its QN net feeds the SI of
# another scan flop directly.
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set scan_links 0
foreach entry $new_flops {
  lassign $entry inst clock
  set candidates [dict get $domain_flops $clock]
  set near [nearest_flop $inst $candidates]
  [$inst findITerm CLK] connect [[$near findITerm CLK] getNet]
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  [$inst findITerm SE] connect [[$near findITerm SE] getNet]

  set linked {}
  foreach flop $candidates {
    if {[scan_successor $flop] ne ""} {
      lappend linked $flop
    }
  }
  set previous [nearest_flop $inst $linked]
  set next [scan_successor $previous]
  $next disconnect
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  $next connect [output_net $inst QN]
  puts "eco scan: [$inst getName] between [$previous getName] and [[$next getInst] getName],\
    clock net [[[$inst findITerm CLK] getNet] getName]"
  incr scan_links
}
if {[scan_unstitched] > 0} {
  flow_fail "[scan_unstitched] scan flops are not on a chain"
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

place_changed_cells $snapshot
set changed [changed_cells $snapshot]
set nets [changed_nets $snapshot]
puts "5_eco_change: [llength $changed] new or moved cells, [llength $nets] nets to route again"
route_changed_nets 5_eco_change $nets

# Antenna repair reruns the router on the nets that it changes.
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $::results_dir/5_eco_change.drc.rpt -verbose 1
}
place_fillers
global_connect

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

report_final_checks 5_route
check_supply_pins
check_macros
report_stage_size 5_route
save_stage 5_route

extract_stage_parasitics 5_route
release_scan_enable
report_stage_corners 5_route
