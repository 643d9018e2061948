# ----------------------------------------------------------------------------
# pins.tcl : pin placement from the pin-order file
# ----------------------------------------------------------------------------

proc expand_bus {name} {
  if {![regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
    return [list $name]
  }
  set bits {}
  set step [expr {$msb >= $lsb ? 1 : -1}]
  for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
    lappend bits "$base\[$bit\]"
  }
  return $bits
}

# Returns {edges layer columns} per section of the level, where columns
# holds one list of pin names per edge, in order along the edge.
proc pin_order_read {file level} {
  set handle [open $file]
  set sections {}
  set current ""
  while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[(\S+)\s+(.*)\s+(M\d+)\]$} $line -> section_level edges layer]} {
      if {$current ne ""} {
        lappend sections $current
      }
      set current ""
      if {$section_level eq $level} {
        set columns [lrepeat [llength $edges] {}]
        set current [list $edges $layer $columns]
      }
      continue
    }
    if {$current eq ""} {
      continue
    }
    lassign $current edges layer columns
    if {[llength $line] != [llength $edges]} {
      close $handle
      flow_fail "pin order line '$line' needs one name for each of $edges"
    }
    set widths {}
    set index 0
    foreach name $line {
      set bits [expand_bus $name]
      lappend widths [llength $bits]
      lset columns $index [concat [lindex $columns $index] $bits]
      incr index
    }
    if {[llength [lsort -unique $widths]] != 1} {
      close $handle
      flow_fail "pin order line '$line' pairs buses of unequal width"
    }
    set current [list $edges $layer $columns]
  }
  if {$current ne ""} {
    lappend sections $current
  }
  close $handle
  return $sections
}

# Tracks of the layer across the edge, in dbu, inside the span and clear of
# supply straps on the same layer.
proc edge_tracks {edge layer_name span} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  lassign $span low high
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set blocked {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        # A strap is wider than a wire, so the spacing table's wide-metal
        # value holds between it and the pin.
        set width [expr {min([$wire getDX], [$wire getDY])}]
        set length [expr {max([$wire getDX], [$wire getDY])}]
        set clearance [expr {[$layer getSpacing $width $length] + [$layer getWidth]}]
        if {$edge in {west east}} {
          lappend blocked [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]
        } else {
          lappend blocked [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach {from to} $blocked {
      if {$track >= $from && $track <= $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Draws one pin on the die edge, centred on a track. The pin is as wide as
# the layer's wire and long enough for its minimum area.
proc create_edge_pin {name layer_name edge offset} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set length [expr {int(ceil(double([$layer getArea]) / [$layer getWidth] / 4.0)) * 4}]
  set length [expr {max($length, 2 * [$layer getWidth])}]
  switch $edge {
    west  {set box [list [$die xMin] [expr {$offset - $half}] [expr {[$die xMin] + $length}] [expr {$offset + $half}]]}
    east  {set box [list [expr {[$die xMax] - $length}] [expr {$offset - $half}] [$die xMax] [expr {$offset + $half}]]}
    south {set box [list [expr {$offset - $half}] [$die yMin] [expr {$offset + $half}] [expr {[$die yMin] + $length}]]}
    north {set box [list [expr {$offset - $half}] [expr {[$die yMax] - $length}] [expr {$offset + $half}] [$die yMax]]}
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "pin order names $name, which the design does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# Spreads the names of each column evenly over the free tracks of its edge.
# Columns of one section share their offsets, so partner pins line up.
proc place_pin_section {edges layer columns spans} {
  set tracks [edge_tracks [lindex $edges 0] $layer [dict get $spans [lindex $edges 0]]]
  foreach edge [lrange $edges 1 end] {
    set other [edge_tracks $edge $layer [dict get $spans $edge]]
    set tracks [lmap track $tracks {expr {$track in $other ? $track : [continue]}}]
  }
  set count [llength [lindex $columns 0]]
  if {$count > [llength $tracks]} {
    flow_fail "$count pins do not fit on [llength $tracks] free $layer tracks of $edges"
  }
  foreach edge $edges names $columns {
    for {set index 0} {$index < $count} {incr index} {
      set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
      create_edge_pin [lindex $names $index] $layer $edge $track
    }
  }
}

proc place_pins_from_file {file level spans} {
  foreach section [pin_order_read $file $level] {
    place_pin_section {*}$section $spans
  }
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    flow_fail "pin order leaves [llength $missing] port(s) unplaced: [lrange $missing 0 9]"
  }
}
