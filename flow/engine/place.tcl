# ----------------------------------------------------------------------------
# place.tcl : engine placement, scan stitching and repair
# ----------------------------------------------------------------------------

set ::stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set_routing_layers -signal $::signal_layers -clock $::clock_layers

# ----------------------------------------------------------------------------
# Nets between tiles
# ----------------------------------------------------------------------------

# Feed, drain and scan nets run straight across a channel from one tile's
# pin to its neighbour's. They are kept as they are, so that no repair
# buffer lands in a channel or drags the net into the west region.
set tile_nets 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_tiles 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "swa_tile"} {
      set between_tiles 0
      break
    }
  }
  if {$between_tiles} {
    $net setDoNotTouch 1
    incr tile_nets
  }
}
puts "nets between tiles kept as they are: $tile_nets"

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

# Tiles and SRAMs stay where the floorplan put them.
global_placement -timing_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 7 run through the tiles as the netlist wires them. Chain 8
# holds the core flops and chain 9 the APB flops, so no chain crosses a
# clock domain. Each is stitched by nearest neighbour from its input pin.
set apb_flops {}
foreach cell [all_registers -clock [get_clocks pclk] -cells] {
  dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_chain {}
set apb_chain {}
foreach flop [scan_flops] {
  if {[dict exists $apb_flops [$flop getName]]} {
    lappend apb_chain $flop
  } else {
    lappend core_chain $flop
  }
}
scan_stitch scan_in\[8\] scan_out\[8\] \
  [scan_order_nearest $core_chain [port_center scan_in\[8\]] $::scan_branch_penalty]
scan_stitch scan_in\[9\] scan_out\[9\] \
  [scan_order_nearest $apb_chain [port_center scan_in\[9\]] $::scan_branch_penalty]
puts "scan: chain 8 holds [llength $core_chain] core flops, chain 9 holds [llength $apb_chain] APB flops"
if {[scan_unstitched] > 0} {
  flow_fail "[scan_unstitched] scan flops are not on a chain"
}

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::place_density -incremental
estimate_parasitics -placement

# scan_en is held by case analysis in the functional mode, so its net is
# buffered only with -case_ports.
repair_design -case_ports
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
global_connect
check_supply_pins
check_macros
check_endpoints $::results_dir/3_place.endpoints.rpt
report_stage_design 3_place
report_stage_timing 3_place
save_stage 3_place
