# ----------------------------------------------------------------------------
# floorplan_checks.tcl : checks shared by the floorplan checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and verdicts
# ----------------------------------------------------------------------------

proc check_read_design {level input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    if {$level eq "engine"} {
      lappend ::extra_lefs $::platform_dir/lef/fakeram_256x128.lef
      lappend ::extra_lefs $::platform_dir/lef/fakeram7_256x256.lef
      lappend ::extra_lefs $::platform_dir/lef/fakeram7_128x64.lef
      lappend ::extra_lefs $::env(TILE_RESULTS_DIR)/swa_tile.lef
    }
    read_physical
    read_def $input
  }
  set ::block [ord::get_db_block]
  set ::tech [[ord::get_db] getTech]
  set ::dbu [$::block getDefUnits]
  set ::die [$::block getDieArea]
  set ::core [$::block getCoreArea]
  set ::failures 0
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc report_check {name faults detail} {
  if {[llength $faults] == 0} {
    puts "check $name: pass ($detail)"
    return
  }
  incr ::failures
  puts "check $name: FAIL ($detail)"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
}

proc finish_checks {} {
  if {$::failures > 0} {
    puts "check_floorplan: $::failures check(s) failed"
    exit 1
  }
  puts "check_floorplan: all checks pass"
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Tiles from the west, and the SRAMs
proc collect_macros {} {
  set ::tiles {}
  set ::srams {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "swa_tile"} {
      lappend ::tiles $inst
    } elseif {[string match fakeram* $master]} {
      lappend ::srams $inst
    }
  }
  set ::tiles [lsort -command by_x $::tiles]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Every cell but the tiles whose west edge lies west of region_x1, over the
# full core height
proc check_utilization {region_x1} {
  set region_area [expr {[um [expr {$region_x1 - [$::core xMin]}]] * [um [$::core dy]]}]
  set used 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "swa_tile"} {
      continue
    }
    if {[[$inst getBBox] xMin] < $region_x1} {
      set used [expr {$used + [inst_area $inst]}]
    }
  }
  set utilization [expr {$used / $region_area}]
  set low [expr {$::core_utilization - $::utilization_margin}]
  set high [expr {$::core_utilization + $::utilization_margin}]
  set faults {}
  if {$utilization < $low || $utilization > $high} {
    lappend faults [format "%.1f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  report_check utilization $faults [format "%.1f%% of %.1f um2, target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $region_area [expr {100 * $::core_utilization}] [expr {100 * $::utilization_margin}]]
}

# ----------------------------------------------------------------------------
# Engine keep-outs
# ----------------------------------------------------------------------------

# No cell within the halo of a macro, and only buffers, inverters, taps and
# tie cells in the channels (boxes of x0 y0 x1 y1). A turn register is
# judged by turn_test instead, a command that returns a fault or nothing.
# Returns the faults and the count of cells.
proc engine_keepout_faults {channels turn_test} {
  set halo [expr {round($::macro_halo * $::dbu)}]
  set keepouts {}
  foreach macro [concat $::tiles $::srams] {
    set box [$macro getBBox]
    lappend keepouts [$macro getName] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  }
  set faults {}
  set checked 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    foreach {name x0 y0 x1 y1} $keepouts {
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        lappend faults "[$inst getName] lies within the halo of $name"
      }
    }
    if {[regexp {^(BUF|INV|HB|TAPCELL|TIE)} [$master getName]]} {
      continue
    }
    if {[string match {scan_turn*} [$inst getName]]} {
      set fault [{*}$turn_test $inst]
      if {$fault ne ""} {
        lappend faults $fault
      }
      continue
    }
    foreach channel $channels {
      if {[overlaps $box {*}$channel]} {
        lappend faults "[$inst getName] ([$master getName]) lies in a channel"
      }
    }
  }
  return [list $faults $checked]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_offset {bterm edge} {
  set box [$bterm getBBox]
  if {$edge in {west east}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_on_edge {bterm edge} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west  {return [expr {[$box xMin] == [$die xMin]}]}
    east  {return [expr {[$box xMax] == [$die xMax]}]}
    south {return [expr {[$box yMin] == [$die yMin]}]}
    north {return [expr {[$box yMax] == [$die yMax]}]}
  }
}

# Each pin lies on the edge and layer that the pin-order file gives, and
# partner pins share one offset. Returns the faults and the pins by edge.
proc pin_order_faults {file level} {
  set block $::block
  set faults {}
  set listed {}
  foreach section [pin_order_read $file $level] {
    lassign $section edges layer columns
    foreach edge $edges names $columns {
      foreach name $names {
        dict set listed $name $edge
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
          lappend faults "$name is not placed"
          continue
        }
        if {![pin_on_edge $bterm $edge]} {
          lappend faults "$name is off the $edge edge"
        }
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} {
              lappend faults "$name is on [[$box getTechLayer] getName], not $layer"
            }
          }
        }
      }
    }
    if {[llength $edges] == 2} {
      foreach first [lindex $columns 0] second [lindex $columns 1] {
        set a [$block findBTerm $first]
        set b [$block findBTerm $second]
        if {$a eq "NULL" || $b eq "NULL" || [llength [$a getBPins]] == 0 || [llength [$b getBPins]] == 0} {
          continue
        }
        if {[pin_offset $a [lindex $edges 0]] != [pin_offset $b [lindex $edges 1]]} {
          lappend faults [format "%s and %s are %.3f um apart" $first $second \
            [um [expr {[pin_offset $a [lindex $edges 0]] - [pin_offset $b [lindex $edges 1]]}]]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      lappend faults "[$bterm getName] is not in the pin order"
    }
  }
  return [list $faults $listed]
}

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------

# Banks listed west, east, west, east: the western bank of each pair is
# mirrored so that both pin edges face the pair's channel, and each bank
# stands on the given edge (none for no edge).
proc sram_pair_faults {banks edge {channel_um ""}} {
  set faults {}
  if {$channel_um eq ""} {
    set channel_um $::pin_channel
  }
  set channel [expr {round($channel_um * $::dbu)}]
  foreach {west east} $banks {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
    }
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {abs($gap - $channel) > 60} {
      lappend faults [format "%s and %s are %.3f um apart" [$west getName] [$east getName] [um $gap]]
    }
    foreach sram [list $west $east] {
      set box [$sram getBBox]
      if {($edge eq "north" && [$::die yMax] - [$box yMax] > 2160) ||
          ($edge eq "south" && [$box yMin] - [$::die yMin] > 2160)} {
        lappend faults "[$sram getName] is not on the $edge edge"
      }
    }
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from its input port through buffers and inverters to
# the next SI pin, through a tile from its scan input to the matching scan
# output and through a turn register, and ends at its output port. Every
# scan flop must lie on exactly one chain, every turn register on one of
# chains 0 to 7, and no flop may be left without scan but the synchronizer
# first stages and the turn registers.
proc next_on_chain {net scan_out} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match {scan_turn*} [$inst getName]] && $pin eq "D"} {
        lappend found [list turn $inst]
      } elseif {$master eq "swa_tile" && [regexp {^scan_in_([ew])(\[\d+\])$} $pin -> side bit]} {
        lappend found [list tile [$inst findITerm "scan_out_$side$bit"]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set next [next_on_chain $net $scan_out]
    if {[llength $next] != 1} {
      return [list $flops "$scan_in -> $scan_out branches or stops after [llength $flops] flops"]
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        return [list $flops ""]
      }
      flop {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      tile {
        set net [$object getNet]
      }
      turn {
        lappend ::turn_registers $object
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  return [list $flops "$scan_in -> $scan_out does not reach its output"]
}

# The clock port that reaches a flop through buffers, inverters and gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$driver findITerm A]
    }
    if {$clock eq "NULL"} {
      return ""
    }
    set net [$clock getNet]
  }
  return ""
}

# The turn registers that each chain passes are kept in ::chain_turns by
# the chain's input port.
proc check_scan {level} {
  if {$level eq "tile"} {
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
      lappend chains "scan_in_e\[$chain\]" "scan_out_e\[$chain\]" "scan_in_w\[$chain\]" "scan_out_w\[$chain\]"
    }
  } else {
    set chains {}
    for {set chain 0} {$chain < 10} {incr chain} {
      lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set faults {}
  set on_chain {}
  set chain_sizes {}
  set turn_chains 0
  set ::chain_turns {}
  foreach {scan_in scan_out} $chains {
    set ::turn_registers {}
    lassign [trace_chain $scan_in $scan_out] flops fault
    if {$fault ne ""} {
      lappend faults $fault
    }
    set tile_chain [expr {$level eq "engine" && [regexp {\[([0-7])\]$} $scan_in]}]
    if {[llength $::turn_registers] != $tile_chain} {
      lappend faults "$scan_in -> $scan_out passes [llength $::turn_registers] turn registers"
    }
    dict set ::chain_turns $scan_in $::turn_registers
    incr turn_chains [llength $::turn_registers]
    set roots {}
    foreach flop $flops {
      if {[dict exists $on_chain [$flop getName]]} {
        lappend faults "[$flop getName] lies on two chains"
      }
      dict set on_chain [$flop getName] 1
      dict set roots [clock_root $flop] 1
    }
    if {[dict size $roots] > 1} {
      lappend faults "$scan_in -> $scan_out crosses clocks [dict keys $roots]"
    }
    lappend chain_sizes [llength $flops]
  }
  set plain 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && ![dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] is on no chain"
    }
    if {[scan_twin $master] ne "" && ![scan_excluded [$inst getName] $::scan_exclude]} {
      lappend faults "[$inst getName] ($master) has no scan"
    }
    if {[scan_twin $master] ne "" && ![string match {scan_turn*} [$inst getName]]} {
      incr plain
    }
  }
  report_check scan $faults "[dict size $on_chain] flops on chains of $chain_sizes, $turn_chains turn registers, $plain synchronizer first stages without scan"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal pins and wires stay at or below the level's top signal layer, and
# supply wires at or below its top supply layer.
proc check_layers {} {
  set top_signal [[$::tech findLayer $::top_signal_layer] getRoutingLevel]
  set top_supply [[$::tech findLayer $::top_supply_layer] getRoutingLevel]
  set faults {}
  foreach bterm [$::block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wires 0
  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $top_supply : $top_signal}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        incr wires
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > $limit} {
          lappend faults "[$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wires
      foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
          lappend faults "[$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  }
  report_check layers $faults "signals to $::top_signal_layer, supplies to $::top_supply_layer, $wires wires"
}

# ---- Released pins ---------------------------------------------------------

# A level rebuilt in another width keeps the released abstract's signal
# pins: west pins in place, east pins by the width change, north and south
# pins by half of it. Returns the faults and the number of pins compared.
proc released_pin_faults {lef_file} {
  set source [open $lef_file]
  set text [read $source]
  close $source
  if {![regexp {\n\s*SIZE ([\d.]+) BY ([\d.]+) ;} $text -> old_width old_height]} {
    return [list [list "no SIZE in $lef_file"] 0]
  }
  set dbu [$::block getDefUnits]
  set die [$::block getDieArea]
  set shift [expr {[$die dx] - round($old_width * $dbu)}]
  set faults {}
  set compared 0
  # A pattern with a back reference takes minutes on the tile's LEF, so
  # the pins are cut out line by line.
  set pins {}
  set name ""
  foreach line [split $text "\n"] {
    set words [regexp -inline -all {\S+} $line]
    if {$name eq "" && [lindex $words 0] eq "PIN" && [llength $words] == 2} {
      set name [lindex $words 1]
      set body ""
    } elseif {$name ne "" && $words eq [list END $name]} {
      lappend pins $name $body
      set name ""
    } elseif {$name ne ""} {
      append body $line "\n"
    }
  }
  foreach {name body} $pins {
    if {[regexp {USE (POWER|GROUND)} $body]} {
      continue
    }
    if {![regexp {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
      lappend faults "$name has no shape in $lef_file"
      continue
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $box bx0 by0 bx1 by1
    if {$bx0 == 0} {
      set move 0
    } elseif {$bx1 == round($old_width * $dbu)} {
      set move $shift
    } else {
      set move [expr {$shift / 2}]
    }
    set expected [list [expr {$bx0 + $move}] $by0 [expr {$bx1 + $move}] $by1]
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend faults "$name is not placed"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    set found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set found_layer [[$shape getTechLayer] getName]
    incr compared
    if {$found ne $expected || $found_layer ne $layer} {
      lappend faults [format "%s is %s (%s), released %s (%s) moved by %.3f um" $name $found_layer \
        [join [lmap value $found {format %.3f [expr {double($value) / $dbu}]}]] $layer \
        [join [lmap value $expected {format %.3f [expr {double($value) / $dbu}]}]] [expr {double($move) / $dbu}]]
    }
  }
  return [list $faults $compared]
}
