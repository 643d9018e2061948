# ----------------------------------------------------------------------------
# engine_wide.shift.sdc : swa_engine constraints with 256x256 ring SRAMs, scan shift
# ----------------------------------------------------------------------------

# ---- Clocks ----------------------------------------------------------------

set shift_period 10000.0
set core_period  888.9

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---- Mode ------------------------------------------------------------------

# Shift mode holds scan_en high, so every scan flip-flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---- Drivers and loads -----------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Derates ---------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so their own delays are
# derated by 10% each way in place of the 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ---- Port budgets ----------------------------------------------------------

# Every port has 3 ns against the clock of its own chain or interface.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set shift_budget 3000

# Core side (clk): ingress, output stream, core reset, scan chains 0 to 8
set core_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core -max $shift_budget $core_in
set_input_delay  {*}$core -min 0             $core_in
set_output_delay {*}$core -max $shift_budget $core_out
set_output_delay {*}$core -min 0             $core_out

# APB side (pclk): requester, APB reset, scan chain 9
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*] presetn scan_in[9]}]
set apb_out [get_ports {prdata[*] pready pslverr scan_out[9]}]

set_input_delay  {*}$apb -max $shift_budget $apb_in
set_input_delay  {*}$apb -min 0             $apb_in
set_output_delay {*}$apb -max $shift_budget $apb_out
set_output_delay {*}$apb -min 0             $apb_out

# ---- Clock crossings -------------------------------------------------------

# No chain crosses between clk and pclk, and the two stay asynchronous in
# this mode. The synchronizers' first stages are no scan flip-flops and
# still capture across, so the crossings keep the bound of the functional
# mode and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
