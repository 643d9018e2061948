# ----------------------------------------------------------------------------
# cts.tcl : tile clock tree and timing repair
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/tile/settings.tcl

set ::sdc_file $::env(SDC_FILE)
open_stage $::results_dir/3_place.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, where the M4 and M5 trunks
# have about 20, which would push the tree towards more and larger buffers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree grows from the clk pin at the middle of the north edge. Skew is
# bounded by the tile's 60 ps budget, so the builder does not trade it for
# slack.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_skew      60
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew $max_skew
report_cts -out_file $::results_dir/4_cts.cts.rpt

# ----------------------------------------------------------------------------
# Timing repair on the tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_constraints_on_tree
release_scan_enable

# Hold keeps a few picoseconds in hand at both corners, since the flat
# engine reads hold inside a tile a little worse than the tile alone.
set setup_margin 5
set hold_margin  8
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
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
report_stage_size 4_cts
report_stage_corners 4_cts
report_stage_clocks 4_cts
save_stage 4_cts
