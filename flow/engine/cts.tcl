# ----------------------------------------------------------------------------
# cts.tcl : engine clock trees and timing repair
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/lib/scan.tcl
source $::flow_dir/engine/settings.tcl

set ::sdc_file $::env(SDC_FILE)
read_engine_macro_views {SS FF}
open_stage $::results_dir/3_place.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them well before the registers that they talk to. Their clock pins are
# taken off the tree here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::sram_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# The chains' turn registers stand alone at the east end, where the builder
# would pad a branch of their own and delay every tile pin. They are taken
# off as well and clocked from tile 7's pin through a delay chain.
set turn_clocks {}
foreach inst [$block getInsts] {
  if {[string match {scan_turn*} [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend turn_clocks $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trunk runs east over the tiles on M6, whose resistance is a quarter
# of the platform's estimate for clock wires.
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# Where the grade names a threshold flavour for the tree, its buffers and
# the clock gates that synthesis mapped are taken from that flavour.
if {[info exists ::clock_tree_vt]} {
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx[0-9]+_ASAP7_75t)_R$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [$db findMaster ${base}$::clock_tree_vt]
    }
  }
}

# The tiles' timing models carry their own tree delay, which the builder
# balances against the top's registers. The skew bound keeps the tile
# clock pins within the 20 ps that the tiles' port budgets allow.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer   BUFx12f_ASAP7_75t_L
if {[info exists ::clock_tree_vt]} {
  set clock_buffers [string map [list _L $::clock_tree_vt] $clock_buffers]
  set root_buffer   [string map [list _L $::clock_tree_vt] $root_buffer]
}
set max_skew      20
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers -max_skew $max_skew
report_cts -out_file $::results_dir/4_cts.cts.rpt

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM hangs on the tree one level above the leaf buffer nearest its
# clock pin that clocks the top's own core registers. Its own buffer in
# the pin channel drives the 25 fF of the pin, and with the wire up from
# the logic zone it brings the SRAM's clock close to its registers'.
set core_registers {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set core_registers [$inst getName] 1
  }
}
# A leaf below a clock gate is skipped where the grade gates the top's own
# registers, because the SRAM clocks must stay ungated.
proc behind_clock_gate {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    if {[$driver findITerm A] eq "NULL"} {
      return 0
    }
    set inst $driver
  }
}

set ungated_leaves [expr {[info exists ::sram_ungated_leaves] && $::sram_ungated_leaves}]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  if {$ungated_leaves && [behind_clock_gate $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[dict exists $core_registers [[$load getInst] getName]]} {
      lappend leaves $inst $net
      break
    }
  }
}

set dbu [$block getDefUnits]
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach {buffer net} $leaves {
    lassign [inst_center $buffer] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $iterm connect $parent

  # The buffer stands in the pin channel, 1 um off the macro's pin edge.
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $dbu : -$dbu}]
  set location [list [expr {double($x + $offset) / $dbu}] [expr {double($y) / $dbu}]]
  set macro [[$iterm getInst] getName]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $macro/clk] \
    -location $location -buffer_name clkbuf_sram -net_name clknet_sram
  puts [format "clock: %s/clk on %s, %.1f um from the leaf buffer %s" $macro [$parent getName] \
    [expr {double($nearest_distance) / $dbu}] [$nearest getName]]
}

# ----------------------------------------------------------------------------
# Turn registers on tile 7's clock
# ----------------------------------------------------------------------------

# The chain of clock buffers brings the turn registers close to the mean
# arrival at tile 7's registers, which sit behind the tile's own tree, so
# that neither the shift path out of the tile nor the one back in needs a
# long hold repair.
set east_clock [[[$block findInst u_tile_7] findITerm clk] getNet]
set turn_pins {}
foreach iterm $turn_clocks {
  $iterm connect $east_clock
  lappend turn_pins [get_pins [[$iterm getInst] getName]/CLK]
}
# The chain stands by the first turn register, or, where the grade asks for
# it, by the northmost one next to tile 7's clock pin, so that the wire down
# the east margin hangs on the chain's last buffer and not on tile 7's pin.
set turn_anchor [lindex $turn_clocks 0]
if {[info exists ::turn_chain_north] && $::turn_chain_north} {
  foreach iterm $turn_clocks {
    if {[[[$iterm getInst] getBBox] yMax] > [[[$turn_anchor getInst] getBBox] yMax]} {
      set turn_anchor $iterm
    }
  }
}
set turn_box [[$turn_anchor getInst] getBBox]
set turn_location [list [expr {double([$turn_box xMin]) / $dbu}] [expr {double([$turn_box yMax]) / $dbu + 0.27}]]
# Each buffer inserted goes between the chain and the registers, so the
# last one drives them. Where the grade asks for it, that last buffer stands
# at the registers' centre, which halves the wire that its output drives.
set centre_location $turn_location
if {[info exists ::turn_driver_centre] && $::turn_driver_centre} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $turn_clocks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $turn_clocks]
  set centre_location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
for {set stage 0} {$stage < $::turn_clock_stages} {incr stage} {
  set location [expr {$stage == $::turn_clock_stages - 1 ? $centre_location : $turn_location}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $turn_pins -location $location \
    -buffer_name clkbuf_turn -net_name clknet_turn
}
puts "clock: [llength $turn_clocks] turn registers on [$east_clock getName] behind $::turn_clock_stages buffers"

# ----------------------------------------------------------------------------
# Timing repair on the trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_constraints_on_tree
release_scan_enable

# The SRAM inputs need 50 ps of hold at every corner, which the buffers in
# the pin channels between the facing banks provide.
set setup_margin 5
set hold_margin  8
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The functional constraints take rst_n and presetn out of hold timing,
# but the shift mode times them as data from the mean clock arrival with
# no exception, so the removal checks at their synchronizers need delay.
# Hold is repaired once more with the shift mode's minimum input delays.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk]  -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_constraints_on_tree
global_connect
check_supply_pins
check_macros
report_stage_size 4_cts
report_stage_corners 4_cts
report_stage_clocks 4_cts
report_tile_clocks 4_cts
save_stage 4_cts
