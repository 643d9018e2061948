# ----------------------------------------------------------------------------
# floorplan.tcl : engine outline, macros, grid, pins and scan flops
# ----------------------------------------------------------------------------

set ::stage_input ""
source [file join [file dirname [file normalize [info script]]] setup.tcl]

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

# Instances are sorted by the number in their names: tiles by tile index,
# ring banks by bank index with the K ring before the V ring.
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
# 45 M4 tracks) keep macro pins and tile straps on the engine's grids.
set x_step 432
set y_step 2160

set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [$tile_master getWidth]
set height      [$tile_master getHeight]

set ring_master [[lindex $ring_banks 0] getMaster]
set sram_width  [$ring_master getWidth]
set pin_channel [expr {round($::pin_channel * $dbu)}]
# Neighbouring pairs stand one step apart. A bank's M4 supply pins end
# 48 nm from its edge, too close to the next bank's obstruction if they abut.
set pair_gap    $x_step
set pair_width  [snap_up [expr {2 * $sram_width + $pin_channel + $pair_gap}] 54]
set ring_row    [expr {4 * $pair_width}]

# The strip height is the tile's. The west region holds the SRAMs and the
# top's cells, with every flop counted at its scan twin's size.
set cell_area [scan_cell_area $::scan_exclude]
set sram_area 0.0
foreach inst [concat $ring_banks $sink_banks] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set west_area    [expr {($cell_area * (1.0 + $::routed_growth) + $sram_area) / $::core_utilization}]
set logic_zone   [expr {round($::logic_zone * $dbu)}]
set west_width   [expr {max($west_area * $dbu * $dbu / $height, $ring_row + $logic_zone)}]
set west_width   [snap_up $west_width $x_step]
if {$::fixed_west_width ne ""} {
  set west_width [expr {round($::fixed_west_width * $dbu)}]
}

set channel     [snap_up [expr {$::channel * $dbu}] $x_step]
set east_margin [snap_up [expr {$::east_margin * $dbu}] $x_step]
set width [expr {$west_width + 8 * $tile_width + 7 * $channel + $east_margin}]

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

set index 0
foreach tile $tiles {
  set x [expr {$west_width + $index * ($tile_width + $channel)}]
  place_macro -macro_name [$tile getName] -location [list [um $x] 0] -orientation R0 -exact
  incr index
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Ring banks stand upright along the north edge in facing pairs. The western
# bank of a pair is mirrored, so that its pins, on the macro's left edge,
# face the pin channel. The sink pair sits in the south band just west of the
# logic zone.
set ring_y [snap_down [expr {$height - [$ring_master getHeight]}] $y_step]
set pair 0
foreach {west_bank east_bank} $ring_banks {
  set x [expr {$pair * $pair_width}]
  place_macro -macro_name [$west_bank getName] -location [list [um $x] [um $ring_y]] -orientation MY -exact
  set x [snap_up [expr {$x + $sram_width + $pin_channel}] 54]
  place_macro -macro_name [$east_bank getName] -location [list [um $x] [um $ring_y]] -orientation R0 -exact
  incr pair
}

set sink_x [expr {$ring_row - $pair_width}]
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

# Channels between tiles and the east margin hold only clock and scan_en
# buffers. Soft blockages keep the top's logic out during global placement
# and leave the rows to the legalizer.
foreach tile [lrange $tiles 0 end-1] {
  set x0 [[$tile getBBox] xMax]
  create_blockage -region [list [um $x0] 0 [um [expr {$x0 + $channel}]] [um $height]] -soft
}
set x0 [[[lindex $tiles end] getBBox] xMax]
create_blockage -region [list [um $x0] 0 [um $width] [um $height]] -soft

# The pin channels of the ring pairs are kept for the banks' address, data
# and hold buffers. A partial blockage would also cover the channels' fixed
# row-end taps, which the legalizer then rejects, so these are soft as well.
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {$pair * $pair_width + $sram_width}]
  set x1 [expr {$x0 + $pin_channel}]
  create_blockage -region [list [um $x0] [um $ring_y] [um $x1] [um $height]] -soft
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $::flow_dir/engine/power.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West pins keep below the ring row, ingress pins keep west of the sinks,
# and output pins stand over the logic zone, all 1 um clear of corners and
# 2 um clear of macros.
set pin_margin 1.0
set spans [dict create \
  west  [list $pin_margin [expr {[um $ring_y] - 2 * $pin_margin}]] \
  south [list $pin_margin [expr {[um $sink_x] - 2 * $pin_margin}]] \
  north [list [expr {[um $ring_row] + $pin_margin}] [expr {[um $west_width] - $pin_margin}]]]
place_pins_from_file $::flow_dir/pins.cfg engine $spans

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap scan_en $::scan_exclude
global_connect

# ----------------------------------------------------------------------------
# Chain turn registers
# ----------------------------------------------------------------------------

# Each turn register stands in the east margin level with its chain's pins on
# tile 7, clear of the tile's halo and the row-end taps, and stays there.
set east_tile [lindex $tiles end]
set margin_x0 [[$east_tile getBBox] xMax]
set margin_x1 [[$block getDieArea] xMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set turns 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_turn\\?\[(\d+)\\?\]} [$inst getName] -> chain]} {
    continue
  }
  set out_box [[$east_tile findITerm "scan_out_e\[$chain\]"] getBBox]
  set in_box  [[$east_tile findITerm "scan_in_w\[$chain\]"] getBBox]
  set pin_y [expr {([$out_box yMin] + [$out_box yMax] + [$in_box yMin] + [$in_box yMax]) / 4}]
  set y [snap_down $pin_y $row_height]
  set x [snap_down [expr {($margin_x0 + $margin_x1 - [[$inst getMaster] getWidth]) / 2}] $site_width]
  set orient ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + [[$inst getMaster] getWidth]} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    flow_fail "no row in the east margin for [$inst getName]"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr turns
}
if {$turns != 8} {
  flow_fail "expected 8 chain turn registers, found $turns"
}
puts "scan: $turns turn registers placed in the east margin"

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
