# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching
# ----------------------------------------------------------------------------

# DFFHQNxN and SDFHxN share the QN polarity, so the swap keeps the function
# with SE low. SDFH has only QN, so every stage of a chain inverts.
set ::scan_twin_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}

proc scan_twin {master_name} {
  if {![regexp $::scan_twin_pattern $master_name -> drive vt]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_$vt"
}

proc scan_excluded {name exclude_patterns} {
  foreach pattern $exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cell area with every flop that will be swapped counted at its twin's size.
proc scan_cell_area {exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName] $exclude_patterns]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# swapMaster refuses masters with other pins, so each flop is rebuilt under
# its own name with the same nets, and SE goes to the scan enable net.
proc scan_swap {scan_enable exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    flow_fail "scan enable net $scan_enable not found"
  }
  set swapped {}
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name $exclude_patterns]} {
      incr kept
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    lappend swapped $name
  }
  puts "scan swap: [llength $swapped] flops swapped, $kept kept as they are"
  return [llength $swapped]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cell and port buffers left driving nothing once a scan
# output port has been taken off its tied net.
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Connects scan_in -> SI ... QN -> SI ... QN -> scan_out, in list order.
proc scan_stitch {scan_in scan_out flops} {
  set block [ord::get_db_block]
  set previous [port_net $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  set bterm [$block findBTerm $scan_out]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $tied
  }
  $bterm connect $previous
}

# Orders flops by repeated nearest neighbour from a start point. A step into
# another clock branch (the net at CLK, a clock gate's output before the tree
# is built) costs the penalty in um on top of the distance, because the
# branches' arrivals can differ by tens of picoseconds and each such link
# then needs hold buffers at FF. With a direction of 1 (east) or -1 (west),
# a step back costs twice its length, so no flops are left behind.
proc scan_order_nearest {flops start {penalty 0.0} {direction 0}} {
  set dbu [[ord::get_db_block] getDefUnits]
  set cost_step [expr {$penalty * $dbu}]
  set points {}
  foreach flop $flops {
    set clock [[[$flop findITerm CLK] getNet] getName]
    lappend points [list $flop $clock {*}[inst_center $flop]]
  }
  lassign $start x y
  set clock ""
  set order {}
  while {[llength $points] > 0} {
    set best 0
    set best_cost -1
    set index 0
    foreach point $points {
      lassign $point - point_clock point_x point_y
      set step [expr {($point_x - $x) * $direction}]
      set cost [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$step < 0} {
        set cost [expr {$cost - 2 * $step}]
      }
      if {$clock ne "" && $point_clock ne $clock} {
        set cost [expr {$cost + $cost_step}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $points $best] flop clock x y
    lappend order $flop
    set points [lreplace $points $best $best]
  }
  return $order
}

proc scan_unstitched {} {
  set open 0
  foreach flop [scan_flops] {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
  return $open
}
