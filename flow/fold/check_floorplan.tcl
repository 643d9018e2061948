# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed engine in two rows against its floorplan
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/pins.tcl
source $::flow_dir/lib/scan.tcl
source $::flow_dir/lib/floorplan_checks.tcl

set level $::env(LEVEL)
set input $::env(CHECK_INPUT)
if {$level ne "engine"} {
  flow_fail "the two-row floorplan check is for the engine only, not $level"
}
source $::flow_dir/engine/settings.tcl

# ----------------------------------------------------------------------------
# Targets of the two-row outline
# ----------------------------------------------------------------------------

set channel_max     10.0
set aspect_target   1.3
set aspect_margin   0.1
set die_area_max    94500.0
set turn_reach      10.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

check_read_design $level $input
collect_macros

# Tiles by index, and the two rows: the north one at the die's north edge,
# the south one at its south edge
set by_index {}
foreach tile $tiles {
  if {![regexp {tile\D*(\d+)} [$tile getName] -> number]} {
    flow_fail "tile [$tile getName] has no index"
  }
  dict set by_index $number $tile
}
if {[lsort -integer [dict keys $by_index]] ne {0 1 2 3 4 5 6 7}} {
  flow_fail "expected tiles 0 to 7, found [lsort -integer [dict keys $by_index]]"
}
set north {}
set south {}
foreach tile $tiles {
  if {[[$tile getBBox] yMax] == [$die yMax]} {
    lappend north $tile
  } elseif {[[$tile getBBox] yMin] == [$die yMin]} {
    lappend south $tile
  }
}

proc tile_of {index} {
  return [dict get $::by_index $index]
}

proc row_box {row} {
  set y0 [[[lindex $row 0] getBBox] yMin]
  set y1 [[[lindex $row 0] getBBox] yMax]
  return [list $y0 $y1]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The west region spans the full height west of the westernmost tile, with
# the SRAMs and the turn registers counted in.
set region_x1 [[[lindex $tiles 0] getBBox] xMin]
check_utilization $region_x1

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels between the tiles of each row, the central channel and the east
# margin hold only buffers, inverters, taps and tie cells. A turn register
# stands outside tile 7 on the side of its chain turn, within reach of it.
set channels {}
set margin_x0 [$die xMax]
foreach row [list $north $south] {
  if {[llength $row] == 0} {
    continue
  }
  lassign [row_box $row] y0 y1
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend channels [list [[$west getBBox] xMax] $y0 [[$east getBBox] xMin] $y1]
  }
  set margin_x0 [expr {min($margin_x0, [[[lindex $row end] getBBox] xMax])}]
}
if {[llength $north] > 0 && [llength $south] > 0} {
  lappend channels [list $region_x1 [lindex [row_box $south] 1] [$die xMax] [lindex [row_box $north] 0]]
}
lappend channels [list $margin_x0 [$core yMin] [$die xMax] [$core yMax]]

# The side of tile 7 that its scan_out_e pins face
set turn_tile [tile_of 7]
set turn_pin [[$turn_tile findITerm "scan_out_e\[0\]"] getBBox]
set turn_box [$turn_tile getBBox]
set turn_side [expr {[$turn_pin xMin] == [$turn_box xMin] ? "west" : "east"}]
set reach [expr {round($turn_reach * $dbu)}]
if {$turn_side eq "west"} {
  set turn_area [list [expr {[$turn_box xMin] - $reach}] [$turn_box xMin]]
} else {
  set turn_area [list [$turn_box xMax] [expr {[$turn_box xMax] + $reach}]]
}
set by_turn {{area inst} {
  lassign $area x0 x1
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1} {
    return "[$inst getName] lies more than $::turn_reach um from the $::turn_side edge of [$::turn_tile getName]"
  }
}}
lassign [engine_keepout_faults $channels [list apply $by_turn $turn_area]] faults checked
report_check keepouts $faults "$checked cells"

# ----------------------------------------------------------------------------
# Tile pin tracks
# ----------------------------------------------------------------------------

# Every signal pin of every tile, as the instance's orientation places it,
# lies on a routing track of its layer: a horizontal layer's pins by their
# y centre, a vertical layer's by their x centre. Supply pins are straps
# that the grid joins, and are left out.
set tracks {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set on {}
  foreach line $lines {
    dict set on $line 1
  }
  dict set tracks [$layer getName] [list [$layer getDirection] $on]
}
set faults {}
set checked 0
set layers {}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          dict set names [[$shape getTechLayer] getName] 1
        }
      }
    }
    set box [$iterm getBBox]
    foreach name [dict keys $names] {
      incr checked
      dict set layers $name 1
      set pin "[$tile getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $tracks $name]} {
        lappend faults "$pin is on $name, which has no track grid"
        continue
      }
      lassign [dict get $tracks $name] direction on
      if {$direction eq "HORIZONTAL"} {
        set twice [expr {[$box yMin] + [$box yMax]}]
        set axis y
      } else {
        set twice [expr {[$box xMin] + [$box xMax]}]
        set axis x
      }
      if {$twice % 2 != 0 || ![dict exists $on [expr {$twice / 2}]]} {
        lappend faults [format "%s (%s) is off the %s tracks at %s = %.4f um" \
          $pin [$tile getOrient] $name $axis [expr {$twice / 2.0 / $dbu}]]
      }
    }
  }
}
if {$checked == 0} {
  lappend faults "no tile pin found"
}
report_check tracks $faults "$checked pins of [llength $tiles] tiles on [lsort [dict keys $layers]]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pin-order file places west pins below the ring SRAMs, ingress pins on
# the south edge west of the sink SRAMs, and output pins on the north edge
# between the ring SRAMs and the north row.
set ring {}
set sinks {}
foreach sram $srams {
  if {[[$sram getMaster] getName] eq "fakeram_256x128"} {
    lappend ring $sram
  } else {
    lappend sinks $sram
  }
}
set ring_y0 [$die yMax]
set ring_x1 [$die xMin]
foreach sram $ring {
  set ring_y0 [expr {min($ring_y0, [[$sram getBBox] yMin])}]
  set ring_x1 [expr {max($ring_x1, [[$sram getBBox] xMax])}]
}
set sink_x0 [$die xMax]
foreach sram $sinks {
  set sink_x0 [expr {min($sink_x0, [[$sram getBBox] xMin])}]
}
set north_x0 [expr {[llength $north] > 0 ? [[[lindex $north 0] getBBox] xMin] : [$die xMax]}]

lassign [pin_order_faults $::flow_dir/fold/pins.cfg $level] faults listed
dict for {name edge} $listed {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  switch $edge {
    west {
      if {[$box yMax] > $ring_y0} {
        lappend faults "$name is not below the ring SRAMs"
      }
    }
    south {
      if {[$box xMax] > $sink_x0} {
        lappend faults "$name is not west of the sink SRAMs"
      }
    }
    north {
      if {[$box xMin] < $ring_x1 || [$box xMax] > $north_x0} {
        lappend faults "$name is not between the ring SRAMs and the north row"
      }
    }
    default {
      lappend faults "$name is on the $edge edge"
    }
  }
}
report_check pins $faults "[dict size $listed] pins"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Ring banks stand in two tiers of two facing pairs at the north end of the
# west region, the K tier on the north edge over the V tier. The sink pair
# faces the same way on the south edge. Tiles 0 to 3 run west to east in the
# north row upright, and tiles 4 to 7 run back east to west in the south
# row mirrored about the y axis, each under its partner in the north row.
set faults {}
set tiers {}
foreach sram $ring {
  dict lappend tiers [[$sram getBBox] yMin] $sram
}
set tier_rows [lsort -integer -decreasing [dict keys $tiers]]
if {[llength $tier_rows] != 2} {
  lappend faults "ring banks stand in [llength $tier_rows] tiers, not 2"
} else {
  set upper [lsort -command by_x [dict get $tiers [lindex $tier_rows 0]]]
  set lower [lsort -command by_x [dict get $tiers [lindex $tier_rows 1]]]
  set faults [concat $faults [sram_pair_faults $upper north] [sram_pair_faults $lower none]]
  set gap [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]
  if {$gap < 0 || $gap > 2160} {
    lappend faults [format "the V tier stands %.3f um below the K tier" [um $gap]]
  }
  foreach tier [list $upper $lower] ring_name {kring vring} {
    set names [lmap sram $tier {$sram getName}]
    set expected [lmap index {0 1 2 3} {string cat u_ $ring_name _bank_ $index}]
    if {[lmap name $names {lindex [split $name .] 0}] ne $expected} {
      lappend faults "the [expr {$ring_name eq "kring" ? "upper" : "lower"}] tier is not $expected from the west: $names"
    }
  }
}
set faults [concat $faults [sram_pair_faults [lsort -command by_x $sinks] south]]

foreach {row orient indices} [list $north R0 {0 1 2 3} $south MY {7 6 5 4}] {
  set names [lmap tile $row {$tile getName}]
  set expected [lmap index $indices {[tile_of $index] getName}]
  if {$names ne $expected} {
    set side [expr {$orient eq "R0" ? "north" : "south"}]
    lappend faults "the $side row holds $names from the west, not $expected"
  }
  foreach index $indices {
    if {[[tile_of $index] getOrient] ne $orient} {
      lappend faults "[[tile_of $index] getName] is [[tile_of $index] getOrient], not $orient"
    }
  }
}
foreach index {0 1 2 3} {
  set upper [[tile_of $index] getBBox]
  set lower [[tile_of [expr {7 - $index}]] getBBox]
  set shared [expr {min([$upper xMax], [$lower xMax]) - max([$upper xMin], [$lower xMin])}]
  if {2 * $shared < [$upper dx]} {
    lappend faults "[[tile_of [expr {7 - $index}]] getName] does not stand under [[tile_of $index] getName]"
  }
}
report_check macros $faults "[llength $north] + [llength $south] tiles, [llength $srams] SRAMs"

# ----------------------------------------------------------------------------
# Channels and outline
# ----------------------------------------------------------------------------

set faults {}
set widths {}
foreach row [list $north $south] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend widths [format %.3f $width]
    if {$width > $channel_max} {
      lappend faults [format "channel between %s and %s is %.3f um wide" [$west getName] [$east getName] $width]
    }
  }
}
set central 0.0
if {[llength $north] > 0 && [llength $south] > 0} {
  set central [um [expr {[lindex [row_box $north] 0] - [lindex [row_box $south] 1]}]]
}
if {$central > $channel_max} {
  lappend faults [format "central channel is %.3f um wide" $central]
}
set margins {}
foreach row [list $north $south] side {north south} {
  if {[llength $row] == 0} {
    continue
  }
  set margin [um [expr {[$die xMax] - [[[lindex $row end] getBBox] xMax]}]]
  lappend margins [format %.3f $margin]
  if {$margin > $channel_max} {
    lappend faults [format "east margin of the %s row is %.3f um wide" $side $margin]
  }
}
report_check channels $faults [format "row channels %s, central %.3f, east margin %s um, limit %.0f" \
  [lsort -unique $widths] $central [join $margins " and "] $channel_max]

set faults {}
set aspect [expr {double([$die dx]) / [$die dy]}]
set area [expr {[um [$die dx]] * [um [$die dy]]}]
if {abs($aspect - $aspect_target) > $aspect_margin} {
  lappend faults [format "aspect %.3f:1 is outside %.1f to %.1f" $aspect \
    [expr {$aspect_target - $aspect_margin}] [expr {$aspect_target + $aspect_margin}]]
}
if {$area > $die_area_max} {
  lappend faults [format "die area %.1f um2 is over %.0f" $area $die_area_max]
}
report_check aspect $faults [format "%.3f x %.3f um, %.3f:1, %.1f um2" [um [$die dx]] [um [$die dy]] $aspect $area]

# ----------------------------------------------------------------------------
# Scan chains and turn registers
# ----------------------------------------------------------------------------

check_scan $level

# The turn register of chain k stands level with tile 7's scan_out_e[k] and
# scan_in_w[k] pins, within one row of their mean height.
set faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set turns [dict get $chain_turns "scan_in\[$chain\]"]
  if {[llength $turns] != 1} {
    lappend faults "chain $chain passes [llength $turns] turn registers"
    continue
  }
  set turn [lindex $turns 0]
  set out_box [[$turn_tile findITerm "scan_out_e\[$chain\]"] getBBox]
  set in_box [[$turn_tile findITerm "scan_in_w\[$chain\]"] getBBox]
  set pin_y [expr {([$out_box yMin] + [$out_box yMax] + [$in_box yMin] + [$in_box yMax]) / 4.0}]
  set box [$turn getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($centre - $pin_y) > [$box dy]} {
    lappend faults [format "%s stands at y %.3f um, its chain's pins on %s at %.3f um" \
      [$turn getName] [um $centre] [$turn_tile getName] [um $pin_y]]
  }
}
report_check turns $faults "8 chains turn on the $turn_side side of [$turn_tile getName]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check_layers
finish_checks
