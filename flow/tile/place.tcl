# ----------------------------------------------------------------------------
# place.tcl : tile placement, scan stitching and repair
# ----------------------------------------------------------------------------

set ::stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set_routing_layers -signal $::signal_layers -clock $::clock_layers

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain k runs east from scan_in_e[k] to scan_out_e[k] and back west from
# scan_in_w[k] to scan_out_w[k]. The flops are cut by height into one band per
# half chain, bands go to half chains in the order of their pins' heights, and
# each band is stitched along its direction of travel, keeping to one clock
# branch where it can.
set chains 8
set halves {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend halves [list scan_in_e\[$chain\] scan_out_e\[$chain\] east [lindex [port_center scan_in_e\[$chain\]] 1]]
  lappend halves [list scan_in_w\[$chain\] scan_out_w\[$chain\] west [lindex [port_center scan_in_w\[$chain\]] 1]]
}
set halves [lsort -integer -index 3 $halves]

set flops {}
foreach flop [scan_flops] {
  lappend flops [list $flop {*}[inst_center $flop]]
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
set half_count [llength $halves]

set first 0
set index 0
foreach half $halves {
  lassign $half scan_in scan_out direction
  incr index
  set last [expr {$index * $flop_count / $half_count - 1}]
  set band [lrange $flops $first $last]
  set first [expr {$last + 1}]
  set step [expr {$direction eq "east" ? 1 : -1}]
  set order [scan_order_nearest [lmap item $band {lindex $item 0}] [port_center $scan_in] \
    $::scan_branch_penalty $step]
  scan_stitch $scan_in $scan_out $order
  puts "scan: $scan_in -> $scan_out, [llength $band] flops"
}
if {[scan_unstitched] > 0} {
  flow_fail "[scan_unstitched] scan flops are not on a chain"
}

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::place_density -incremental
estimate_parasitics -placement

# Every port gets its own buffer, so a neighbour sees the same drive and load
# on each pin whatever lies behind it. The feed outputs cross the whole tile
# from the feed register, and repair then buffers that wire inside the tile.
buffer_ports -inputs -outputs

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
