# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/pins.tcl
source $::flow_dir/lib/scan.tcl
source $::flow_dir/lib/floorplan_checks.tcl

set level $::env(LEVEL)
set input $::env(CHECK_INPUT)
source $::flow_dir/$level/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

check_read_design $level $input
collect_macros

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
check_utilization $region_x1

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
  set channels {}
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    lappend channels [list [[$west getBBox] xMax] [$core yMin] [[$east getBBox] xMin] [$core yMax]]
  }
  set margin_x0 [[[lindex $tiles end] getBBox] xMax]
  lappend channels [list $margin_x0 [$core yMin] [$die xMax] [$core yMax]]
  set in_margin {{margin inst} {
    if {[[$inst getBBox] xMin] < $margin} {
      return "[$inst getName] lies outside the east margin"
    }
  }}
  lassign [engine_keepout_faults $channels [list apply $in_margin $margin_x0]] faults checked
}
report_check keepouts $faults "$checked cells"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lassign [pin_order_faults $::flow_dir/pins.cfg $level] faults listed
report_check pins $faults "[dict size $listed] pins"

# A level rebuilt in another width names the released abstract whose pins
# it keeps.
if {[info exists ::released_pins]} {
  lassign [released_pin_faults $::released_pins] faults compared
  report_check "released pins" $faults "$compared pins against $::released_pins"
}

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
  set ring [lsort -command by_x $ring]
  set sinks [lsort -command by_x $sinks]
  set faults [concat [sram_pair_faults $ring north] [sram_pair_faults $sinks south]]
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

check_scan $level

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check_layers
finish_checks
