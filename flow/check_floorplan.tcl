# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/pins.tcl
source $::flow_dir/lib/scan.tcl

set level $::env(LEVEL)
set input $::env(CHECK_INPUT)
source $::flow_dir/$level/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  if {$level eq "engine"} {
    lappend ::extra_lefs $::platform_dir/lef/fakeram_256x128.lef
    lappend ::extra_lefs $::platform_dir/lef/fakeram7_128x64.lef
    lappend ::extra_lefs $::env(TILE_RESULTS_DIR)/swa_tile.lef
  }
  read_physical
  read_def $input
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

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

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "swa_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram* $master]} {
    lappend srams $inst
  }
}
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The tile is measured over its core. The engine is measured over its west
# region, the full strip height west of tile 0, with the SRAMs counted in.
if {$level eq "tile"} {
  set region_x1 [$core xMax]
} else {
  set region_x1 [[[lindex $tiles 0] getBBox] xMin]
}
set region_area [expr {[um [expr {$region_x1 - [$core xMin]}]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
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

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Tile: the feed and drain register groups lie inside their edge regions.
# Engine: no cell within the halo of a macro, and only buffers, inverters,
# taps and tie cells (tile 7's drain inputs) in the channels between tiles
# and in the east margin, where the chains' turn registers stand too.
set faults {}
set checked 0
if {$level eq "tile"} {
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set members {}
    foreach group [$region getGroups] {
      set members [concat $members [$group getInsts]]
    }
    foreach inst $members {
      incr checked
      set inside 0
      foreach box $boxes {
        set bbox [$inst getBBox]
        if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] &&
            [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend faults "[$inst getName] lies outside region [$region getName]"
      }
    }
  }
  if {$checked == 0} {
    lappend faults "no feed or drain register region"
  }
} else {
  set halo [expr {round($::macro_halo * $dbu)}]
  set keepouts {}
  foreach macro [concat $tiles $srams] {
    set box [$macro getBBox]
    lappend keepouts [$macro getName] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  }
  set channels {}
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    lappend channels [[$west getBBox] xMax] [[$east getBBox] xMin]
  }
  lappend channels [[[lindex $tiles end] getBBox] xMax] [$die xMax]
  foreach inst [$block getInsts] {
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
      if {[$box xMin] < [lindex $channels end-1]} {
        lappend faults "[$inst getName] lies outside the east margin"
      }
      continue
    }
    foreach {x0 x1} $channels {
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend faults "[$inst getName] ([$master getName]) lies in a channel"
      }
    }
  }
}
report_check keepouts $faults "$checked cells"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each pin lies on the edge and layer that the pin-order file gives, and
# partner pins share one offset.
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

set faults {}
set listed {}
foreach section [pin_order_read $::flow_dir/pins.cfg $level] {
  lassign $section edges layer columns
  foreach edge $edges names $columns {
    foreach name $names {
      dict set listed $name 1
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
report_check pins $faults "[dict size $listed] pins"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Ring banks stand in facing pairs along the north edge, the western bank of
# each pair mirrored so that both pin edges face the channel, K banks west of
# V banks. The sink pair faces the same way on the south edge. Tiles are
# upright, at full strip height, in index order, with channels of 10 um or
# less.
set faults {}
if {$level eq "engine"} {
  set ring {}
  set sinks {}
  foreach sram $srams {
    if {[[$sram getMaster] getName] eq "fakeram_256x128"} {
      lappend ring $sram
    } else {
      lappend sinks $sram
    }
  }
  set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
  set ring [lsort -command $by_x $ring]
  set sinks [lsort -command $by_x $sinks]
  set channel [expr {round($::pin_channel * $dbu)}]
  foreach {group edge} [list $ring north $sinks south] {
    foreach {west east} $group {
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend faults "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
      }
      set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
      if {abs($gap - $channel) > 60} {
        lappend faults [format "%s and %s are %.3f um apart" [$west getName] [$east getName] [um $gap]]
      }
      foreach sram [list $west $east] {
        set box [$sram getBBox]
        if {($edge eq "north" && [$die yMax] - [$box yMax] > 2160) ||
            ($edge eq "south" && [$box yMin] - [$die yMin] > 2160)} {
          lappend faults "[$sram getName] is not on the $edge edge"
        }
      }
    }
  }
  set names [lmap sram $ring {$sram getName}]
  set k_banks [lsearch -all -regexp $names {kring}]
  set v_banks [lsearch -all -regexp $names {vring}]
  if {[llength $k_banks] != 4 || [llength $v_banks] != 4 || [lindex $k_banks end] > [lindex $v_banks 0]} {
    lappend faults "ring banks are not K0 to K3 then V0 to V3 from the west: $names"
  }
  set previous ""
  set index 0
  foreach tile $tiles {
    if {![regexp {tile\D*(\d+)} [$tile getName] -> number] || $number != $index} {
      lappend faults "[$tile getName] stands in place $index from the west"
    }
    if {[$tile getOrient] ne "R0"} {
      lappend faults "[$tile getName] is [$tile getOrient]"
    }
    if {[[$tile getBBox] dy] != [$core dy]} {
      lappend faults "[$tile getName] is not at full strip height"
    }
    if {$previous ne "" && [[$tile getBBox] xMin] - [[$previous getBBox] xMax] > 10 * $dbu} {
      lappend faults "channel west of [$tile getName] is wider than 10 um"
    }
    set previous $tile
    incr index
  }
}
report_check macros $faults "[llength $tiles] tiles, [llength $srams] SRAMs"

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
foreach inst [$block getInsts] {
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

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal pins and wires stay at or below the level's top signal layer, and
# supply wires at or below its top supply layer.
set top_signal [[$tech findLayer $::top_signal_layer] getRoutingLevel]
set top_supply [[$tech findLayer $::top_supply_layer] getRoutingLevel]
set faults {}
foreach bterm [$block getBTerms] {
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
foreach net [$block getNets] {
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

if {$failures > 0} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks pass"
