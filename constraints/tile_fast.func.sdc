# ----------------------------------------------------------------------------
# tile_fast.func.sdc : swa_tile constraints, 1.25 GHz functional mode
# ----------------------------------------------------------------------------

# ---- Clock -----------------------------------------------------------------

set period 800.0

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- Mode ------------------------------------------------------------------

# Functional mode holds scan_en low, so every scan flip-flop takes its data
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ---- Drivers and loads -----------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Derates ---------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Neighbour budgets -----------------------------------------------------

# Every signal port joins a register of the neighbouring tile, which stands
# by the far edge, so each tile meets the joined path alone. Tile clock pins
# may lie 20 ps apart either way. The launching tile holds its outputs 25 ps
# past its mean clock beyond that spread, and the capturing tile takes the
# 25 ps as input min, so it buffers hold only beyond it.
set launch_share      360.0
set channel            10.0
set spread             20.0
set hold_share         25.0
set setup_uncertainty  27.0

set output_max [expr {$period - $setup_uncertainty - $launch_share}]
set input_max  [expr {$launch_share + $channel + $spread}]
set output_min [expr {-($spread + $hold_share)}]
set input_min  $hold_share

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set neighbour_in  [get_ports {feed_in_* drain_in_* scan_in_e[*] scan_in_w[*]}]
set neighbour_out [get_ports {feed_out_* drain_out_* scan_out_e[*] scan_out_w[*]}]

set_input_delay  {*}$core -max $input_max  $neighbour_in
set_input_delay  {*}$core -min $input_min  $neighbour_in
set_output_delay {*}$core -max $output_max $neighbour_out
set_output_delay {*}$core -min $output_min $neighbour_out
