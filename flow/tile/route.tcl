# ----------------------------------------------------------------------------
# route.tcl : tile global and detailed routing
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/lib/route.tcl
source $::flow_dir/tile/settings.tcl

# Repair margins in ps, as in the clock tree stage
set ::setup_margin 5
set ::hold_margin  8

set ::sdc_file $::env(SDC_FILE)
open_stage $::results_dir/4_cts.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_extraction_rules_file $::extraction_rules

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route_global
route_detailed
place_fillers

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

report_final_checks 5_route
check_supply_pins
report_stage_size 5_route
save_stage 5_route

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_stage_parasitics 5_route
report_stage_corners 5_route
report_stage_clocks 5_route
