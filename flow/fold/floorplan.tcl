# ----------------------------------------------------------------------------
# floorplan.tcl : engine in two rows, macros, grid, pins and scan
# ----------------------------------------------------------------------------

set ::stage_input ""
source [file join [file dirname [file dirname [file normalize [info script]]]] engine setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set tiles {}
set ring_banks {}
set sink_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "swa_tile"} {
    regexp {tile\D*(\d+)} $name -> index
    lappend tiles [list $inst $index]
  } elseif {$master eq "fakeram_256x128"} {
    regexp {([kv])ring} $name -> ring
    regexp {bank\D*(\d+)} $name -> index
    lappend ring_banks [list $inst "$ring$index"]
  } elseif {$master eq "fakeram7_128x64"} {
    regexp {([kv])sink} $name -> ring
    lappend sink_banks [list $inst $ring]
  }
}
set tiles      [lmap item [lsort -integer -index 1 $tiles] {lindex $item 0}]
set ring_banks [lmap item [lsort -index 1 $ring_banks] {lindex $item 0}]
set sink_banks [lmap item [lsort -index 1 $sink_banks] {lindex $item 0}]
if {[llength $tiles] != 8 || [llength $ring_banks] != 8 || [llength $sink_banks] != 2} {
  flow_fail "expected 8 tiles, 8 ring and 2 sink SRAMs, found [llength $tiles], [llength $ring_banks] and [llength $sink_banks]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Steps of 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y (8 rows,
# 45 M4 tracks) keep macro pins and tile straps on the engine's grids. A
# mirrored tile's M5 pins land on track only half an M5 pitch off that
# grid, so the south row stands four sites east of it.
set x_step 432
set y_step 2160
set mirror_shift [expr {round($::fold_mirror_shift * $dbu)}]

set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set central     [snap_up [expr {$::fold_central_channel * $dbu}] $y_step]
set height      [expr {2 * $tile_height + $central}]

set ring_master [[lindex $ring_banks 0] getMaster]
set sram_width  [$ring_master getWidth]
set sram_height [$ring_master getHeight]
set pin_channel [expr {round($::pin_channel * $dbu)}]
set pair_gap    $x_step
set pair_width  [snap_up [expr {2 * $sram_width + $pin_channel + $pair_gap}] 54]
set ring_width  [expr {2 * $pair_width}]

# The west region spans the full height and holds the SRAMs and the top's
# cells, with every flop counted at its scan twin's size.
set cell_area [scan_cell_area $::scan_exclude]
set sram_area 0.0
foreach inst [concat $ring_banks $sink_banks] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set west_area  [expr {($cell_area * (1.0 + $::routed_growth) + $sram_area) / $::core_utilization}]
set logic_zone [expr {round($::logic_zone * $dbu)}]
set west_width [expr {max($west_area * $dbu * $dbu / $height, $ring_width + $logic_zone)}]
set west_width [snap_up $west_width $x_step]

set channel     [snap_up [expr {$::channel * $dbu}] $x_step]
set tile_pitch  [expr {$tile_width + $channel}]
set east_margin [snap_up [expr {$::east_margin * $dbu}] 54]
set row_width   [expr {4 * $tile_width + 3 * $channel}]
set width       [expr {$west_width + $mirror_shift + $row_width + $east_margin}]

puts [format "engine outline: %.3f x %.3f um (%.2f:1), west region %.3f um, cells %.1f um2, SRAMs %.1f um2" \
  [um $width] [um $height] [expr {double($width) / $height}] [um $west_width] $cell_area $sram_area]
puts [format "engine west region utilization: %.1f%%" \
  [expr {100.0 * ($cell_area + $sram_area) / ([um $west_width] * [um $height])}]]

initialize_floorplan -die_area [list 0 0 [um $width] [um $height]] \
  -core_area [list 0 0 [um $width] [um $height]] -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles 0 to 3 run west to east in the north row as released. Tiles 4 to 7
# run back east to west in the south row, mirrored about the y axis, so that
# tile 4's feed inputs face tile 3's outputs across the east margin and
# tile 7's chain turn faces the west region.
set north_y [expr {$tile_height + $central}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$west_width + $index * $tile_pitch}]
  place_macro -macro_name [[lindex $tiles $index] getName] -location [list [um $x] [um $north_y]] \
    -orientation R0 -exact
}
for {set index 4} {$index < 8} {incr index} {
  set x [expr {$west_width + $mirror_shift + (7 - $index) * $tile_pitch}]
  place_macro -macro_name [[lindex $tiles $index] getName] -location [list [um $x] 0] \
    -orientation MY -exact
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Ring banks stand upright in two tiers of two facing pairs at the north
# end of the west region, the K ring over the V ring. The western bank of a
# pair is mirrored, so that its pins face the pair's pin channel. The sink
# pair sits on the south edge, clear of the turn registers by tile 7.
set ring_top [snap_down [expr {$height - $sram_height}] $y_step]
set ring_low [snap_down [expr {$ring_top - $sram_height}] $y_step]
set pair 0
foreach {west_bank east_bank} $ring_banks {
  set x [expr {($pair % 2) * $pair_width}]
  set y [expr {$pair < 2 ? $ring_top : $ring_low}]
  place_macro -macro_name [$west_bank getName] -location [list [um $x] [um $y]] -orientation MY -exact
  set x [snap_up [expr {$x + $sram_width + $pin_channel}] 54]
  place_macro -macro_name [$east_bank getName] -location [list [um $x] [um $y]] -orientation R0 -exact
  incr pair
}

set sink_x [snap_down [expr {$west_width - round($::sink_clearance * $dbu) - $pair_width}] $x_step]
lassign $sink_banks west_sink east_sink
place_macro -macro_name [$west_sink getName] -location [list [um $sink_x] 0] -orientation MY -exact
set x [snap_up [expr {$sink_x + $sram_width + $pin_channel}] 54]
place_macro -macro_name [$east_sink getName] -location [list [um $x] 0] -orientation R0 -exact

foreach inst [concat $tiles $ring_banks $sink_banks] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

tapcell -distance $::tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# Channels between tiles, the central channel and the east margin hold only
# clock and scan_en buffers. Soft blockages keep the top's logic out during
# global placement and leave the rows to the legalizer.
set tiles_x0 $west_width
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box xMax] < $width - $east_margin - $tile_width} {
    set y0 [$box yMin]
    create_blockage -region [list [um [$box xMax]] [um $y0] [um [expr {[$box xMax] + $channel}]] \
      [um [$box yMax]]] -soft
  }
}
create_blockage -region [list [um $tiles_x0] [um $tile_height] [um $width] [um $north_y]] -soft
create_blockage -region [list [um [expr {$width - $east_margin}]] 0 [um $width] [um $height]] -soft

# The pin channels of the ring pairs are kept for the banks' address, data
# and hold buffers.
for {set pair 0} {$pair < 2} {incr pair} {
  set x0 [expr {$pair * $pair_width + $sram_width}]
  set x1 [expr {$x0 + $pin_channel}]
  create_blockage -region [list [um $x0] [um $ring_low] [um $x1] [um $height]] -soft
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $::flow_dir/engine/power.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West pins keep below the ring tiers, ingress pins keep west of the sinks,
# and output pins stand over the logic zone between the rings and tile 0,
# all 1 um clear of corners and 2 um clear of macros.
set pin_margin 1.0
set spans [dict create \
  west  [list $pin_margin [expr {[um $ring_low] - 2 * $pin_margin}]] \
  south [list $pin_margin [expr {[um $sink_x] - 2 * $pin_margin}]] \
  north [list [expr {[um $ring_width] + 2 * $pin_margin}] [expr {[um $west_width] - $pin_margin}]]]
place_pins_from_file $::flow_dir/fold/pins.cfg engine $spans

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap scan_en $::scan_exclude
global_connect

# ----------------------------------------------------------------------------
# Chain turn registers
# ----------------------------------------------------------------------------

# Each turn register stands in the west region by tile 7's west-facing
# edge, level with its chain's pins, clear of the halo, the row-end taps
# and the taps inside the row, and stays there.
set turn_tile [lindex $tiles 7]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set turn_edge [expr {[[$turn_tile getBBox] xMin] - round($::turn_clearance * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    lappend taps [$inst getBBox]
  }
}
set turns 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_turn\\?\[(\d+)\\?\]} [$inst getName] -> chain]} {
    continue
  }
  set out_box [[$turn_tile findITerm "scan_out_e\[$chain\]"] getBBox]
  set in_box  [[$turn_tile findITerm "scan_in_w\[$chain\]"] getBBox]
  set pin_y [expr {([$out_box yMin] + [$out_box yMax] + [$in_box yMin] + [$in_box yMax]) / 4}]
  set y [snap_down $pin_y $row_height]
  set cell_width [[$inst getMaster] getWidth]
  set x [snap_down [expr {$turn_edge - $cell_width}] $site_width]
  foreach tap $taps {
    if {[$tap yMin] == $y && [$tap xMin] < $x + $cell_width && [$tap xMax] > $x} {
      set x [snap_down [expr {[$tap xMin] - $cell_width}] $site_width]
    }
  }
  set orient ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $cell_width} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    flow_fail "no row by tile 7 for [$inst getName]"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr turns
}
if {$turns != 8} {
  flow_fail "expected 8 chain turn registers, found $turns"
}
puts "scan: $turns turn registers placed by tile 7"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supply_pins
check_macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# The scan inputs stay open until the chains are stitched after placement.
check_endpoints $::results_dir/2_floorplan.endpoints.rpt {/SI$}
report_stage_design 2_floorplan
save_stage 2_floorplan
