# ----------------------------------------------------------------------------
# eco.tcl : violation report and repair round on a routed level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Violations by class
# ----------------------------------------------------------------------------

proc failing_endpoints {path_delay corner} {
  set ends [find_timing_paths -path_delay $path_delay -corner $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set count 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr count
    }
  }
  return $count
}

# A class without a limit in the libraries or constraints reports its worst
# slack as none.
proc limit_worst {slack} {
  if {abs($slack) > 1e20} {
    return none
  }
  return [format %.1f $slack]
}

# Returns {class corner count worst unit} for each class, where worst is
# the smallest slack against the check or limit.
proc violation_table {} {
  set rows {}
  lappend rows [list setup SS [failing_endpoints max SS] [format %.1f [worst_slack -max -corner SS]] ps]
  lappend rows [list hold FF [failing_endpoints min FF] [format %.1f [worst_slack -min -corner FF]] ps]
  lappend rows [list hold SS [failing_endpoints min SS] [format %.1f [worst_slack -min -corner SS]] ps]
  lappend rows [list max_slew all [sta::max_slew_violation_count] \
    [limit_worst [sta::max_slew_check_slack]] ps]
  lappend rows [list max_capacitance all [sta::max_capacitance_violation_count] \
    [limit_worst [sta::max_capacitance_check_slack]] fF]
  lappend rows [list max_fanout all [sta::max_fanout_violation_count] \
    [limit_worst [sta::max_fanout_check_slack]] loads]
  return $rows
}

# Appends the table to the stage's violation report, prints one line and
# returns the table.
proc report_violations {stage title} {
  set rows [violation_table]
  set report [open $::results_dir/$stage.violations.rpt a]
  puts $report "$stage violations, $title (scan_en released)"
  puts $report ""
  puts $report [format "%-16s %-7s %7s %10s  %s" class corner count worst unit]
  foreach row $rows {
    puts $report [format "%-16s %-7s %7d %10s  %s" {*}$row]
  }
  puts $report ""
  close $report

  set counts {}
  foreach row $rows {
    lassign $row class corner count
    if {$corner eq "all"} {
      lappend counts "$class $count"
    } else {
      lappend counts "$class $corner $count"
    }
  }
  puts "$stage violations $title: [join $counts {, }]"
  return $rows
}

proc violation_count {rows {classes {}}} {
  set total 0
  foreach row $rows {
    lassign $row class corner count
    if {$classes eq "" || $class in $classes} {
      incr total $count
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Design snapshot
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# Master and location of every cell, and the pins of every signal net
proc design_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Cells that are new or changed their master or place since the snapshot
proc changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets that are new, changed their pins, or reach a changed cell
proc changed_nets {snapshot} {
  set nets [lindex $snapshot 1]
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [changed_cells $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master are locked, so the legalizer moves only new
# and resized ones. They are set back to PLACED afterwards.
proc place_changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
      continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Routing of changed nets
# ----------------------------------------------------------------------------

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Nets named, or reached through a pin named, in the router's DRT-1231
# messages
proc nets_without_access {messages} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line [split $messages "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
      set word [string trimright $word .]
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
        continue
      }
      set net [$block findNet $word]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set nets $word $net
      }
    }
  }
  return [dict values $nets]
}

# On a routed block the router can stop on a pin without an access point
# (DRT-1231), on nets that the round did not touch. Their wires are removed
# as well and the route is run again.
proc route_changed_nets {stage nets} {
  puts "$stage routing: wires of [destroy_wires $nets] changed nets removed"
  global_route -end_incremental -congestion_report_file $::results_dir/$stage.congestion.rpt
  set attempts 3
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::results_dir/$stage.drc.rpt -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set blocked [nets_without_access "$messages\n$message"]
    if {[llength $blocked] == 0} {
      flow_fail "detailed route of $stage stopped: $message"
    }
    puts "$stage routing: wires of [destroy_wires $blocked] nets without pin access removed"
  }
  flow_fail "detailed route of $stage still stops after $attempts attempts"
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Repairs size cells and add buffers only. Logic, pins, the clock tree and
# the cells that stay are left as they were routed.
set ::eco_repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  -skip_placing_again}

# found is the table of report_violations. Fillers come out first, so that
# new and larger cells find room, and go back in after the route.
proc repair_violations {stage found} {
  remove_fillers
  global_route -start_incremental
  set snapshot [design_snapshot]

  if {[violation_count $found {max_slew max_capacitance max_fanout}] > 0} {
    repair_design -case_ports
  }
  if {[violation_count $found setup] > 0} {
    repair_timing -setup -setup_margin $::setup_margin {*}$::eco_repair_options
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::hold_margin {*}$::eco_repair_options
  }

  place_changed_cells $snapshot
  set cells [llength [changed_cells $snapshot]]
  set nets [changed_nets $snapshot]
  puts "$stage repair: $cells new or changed cells, [llength $nets] nets to route again"
  route_changed_nets $stage $nets
  place_fillers
}
