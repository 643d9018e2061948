# ----------------------------------------------------------------------------
# route.tcl : tile global and detailed routing
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/tile/settings.tcl

set ::sdc_file $::env(SDC_FILE)
open_stage $::results_dir/4_cts.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers

set rules $::platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::results_dir/5_route.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set setup_margin 5
set hold_margin  8

global_route -start_incremental
estimate_parasitics -global_routing
read_constraints_on_tree
release_scan_enable
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::results_dir/5_route.congestion_repair.rpt

estimate_parasitics -global_routing
read_constraints_on_tree
release_scan_enable
report_stage_corners 5_global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $::results_dir/5_route.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# A round of repair and routing follows only where extracted wires break
# setup or hold.
extract_parasitics -ext_model_file $rules
write_spef $::results_dir/5_route.spef
read_spef $::results_dir/5_route.spef
read_constraints_on_tree
release_scan_enable
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::results_dir/5_route.drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers carry only the rails, so they cannot break spacing to the wires.
# Decap cells have M1 shapes of their own and are left out.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

report_final_checks 5_route
check_supply_pins
report_stage_size 5_route
save_stage 5_route

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $rules
write_spef $::results_dir/5_route.spef
read_spef $::results_dir/5_route.spef
read_constraints_on_tree
report_stage_corners 5_route
report_stage_clocks 5_route
