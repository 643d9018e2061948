# ----------------------------------------------------------------------------
# route.tcl : routing and repair steps of every level
# ----------------------------------------------------------------------------

set ::extraction_rules $::platform_dir/rcx_patterns.rules

# The kit has one set of extraction rules, so the one SPEF serves every
# corner. Timing reads it back, as the views and sign-off do.
proc extract_stage_parasitics {stage} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::results_dir/$stage.spef
  read_spef $::results_dir/$stage.spef
  read_constraints_on_tree
}

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

proc route_global {} {
  global_route -congestion_report_file $::results_dir/5_route.congestion.rpt -verbose

  global_route -start_incremental
  estimate_parasitics -global_routing
  read_constraints_on_tree
  release_scan_enable
  repair_design -case_ports
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $::results_dir/5_route.congestion_repair.rpt

  estimate_parasitics -global_routing
  read_constraints_on_tree
  release_scan_enable
  report_stage_corners 5_global_route
}

# ----------------------------------------------------------------------------
# Detailed route and repair
# ----------------------------------------------------------------------------

# A round of repair and routing follows only where extracted wires break
# setup or hold.
proc route_detailed {} {
  detailed_route -output_drc $::results_dir/5_route.drc.rpt -verbose 1

  extract_stage_parasitics 5_route
  release_scan_enable
  if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::results_dir/5_route.drc.rpt -verbose 1
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers carry only the rails, so they cannot break spacing to the wires.
# Decap cells have M1 shapes of their own and are left out.
proc place_fillers {} {
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}
