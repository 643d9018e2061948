# ----------------------------------------------------------------------------
# final.tcl : engine final database, netlist, parasitics and reports
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/lib/route.tcl
source $::flow_dir/engine/settings.tcl

set ::sdc_file $::env(SDC_FILE)
read_engine_macro_views {SS FF}
open_stage $::results_dir/5_eco.odb {SS FF}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

save_stage 6_final
write_verilog -remove_cells {FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $::results_dir/6_final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

report_final_checks 6_final

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_stage_parasitics 6_final
write_sdc $::results_dir/6_final.sdc

report_stage_size 6_final
report_stage_corners 6_final
report_stage_clocks 6_final
report_tile_clocks 6_final
