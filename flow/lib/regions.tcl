# ----------------------------------------------------------------------------
# regions.tcl : register groups held by a core edge
# ----------------------------------------------------------------------------

# The flops that drive the ports are found by their fan-in. Their whole
# registers are then taken by name, which adds the bit 0 of each per-row
# vector that the tile keeps and does not pass on.
proc register_base {name} {
  return [regsub {(\\?\[\d+\\?\])*(\$.*)?$} $name ""]
}

proc register_cells {ports} {
  set bases {}
  foreach cell [get_fanin -to [get_ports $ports] -startpoints_only -only_cells] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      dict set bases [register_base [$inst getName]] 1
    }
  }
  set names {}
  foreach flop [scan_flops] {
    if {[dict exists $bases [register_base [$flop getName]]]} {
      lappend names [$flop getName]
    }
  }
  return $names
}

# An inclusive region along one edge of the core, full core height, with a
# group that holds the named cells. Width in um, snapped up to whole sites.
proc edge_region {name edge names fill min_width} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set area 0
  foreach cell $names {
    set master [[$block findInst $cell] getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set region_width [expr {max($area / $fill / [$core dy], $min_width * $dbu)}]
  set region_width [expr {int(ceil(double($region_width) / $step)) * $step}]
  if {$edge eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $region_width}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $region_width}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach cell $names {
    $group addInst [$block findInst $cell]
  }
  puts [format "region %s: %d cells in %.3f um by the %s edge" $name [llength $names] \
    [expr {double($region_width) / $dbu}] $edge]
}
