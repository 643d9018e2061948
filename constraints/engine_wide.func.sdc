# ----------------------------------------------------------------------------
# engine_wide.func.sdc : swa_engine constraints with 256x256 ring SRAMs, functional mode
# ----------------------------------------------------------------------------

# ---- Clocks ----------------------------------------------------------------

set core_period 888.9
set apb_period  5000.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The SRAM macros come with a typical view only, so their own delays are
# derated by 10% each way in place of the 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ---- Port budgets ----------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Ingress (clk)
set ingress_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set ingress_out [get_ports s_axis_tready]

set_input_delay  {*}$core -max 355 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 355 $ingress_out
set_output_delay {*}$core -min 0   $ingress_out

# Output stream (clk)
set stream_in  [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$core -max 400 $stream_in
set_input_delay  {*}$core -min 0   $stream_in
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0   $stream_out

# APB (pclk)
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$apb -max 2500 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 2500 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# Scan chains 0 to 8 (clk) and 9 (pclk)
# With scan_en low the chains carry nothing that the function uses. Their
# ports still get a fifth of their clock's period, so that the chain ends
# stay timed and keep their hold checks. The fifth leaves room for the last
# flop of chains 0 to 7, which sits in tile 0 about 210 um from the west edge.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set scan_apb_in   [get_ports {scan_in[9]}]
set scan_apb_out  [get_ports {scan_out[9]}]

set_input_delay  {*}$core -max [expr {$core_period / 5}] $scan_core_in
set_input_delay  {*}$core -min 0                         $scan_core_in
set_output_delay {*}$core -max [expr {$core_period / 5}] $scan_core_out
set_output_delay {*}$core -min 0                         $scan_core_out
set_input_delay  {*}$apb  -max [expr {$apb_period / 5}]  $scan_apb_in
set_input_delay  {*}$apb  -min 0                         $scan_apb_in
set_output_delay {*}$apb  -max [expr {$apb_period / 5}]  $scan_apb_out
set_output_delay {*}$apb  -min 0                         $scan_apb_out

# ---- Resets ----------------------------------------------------------------

# rst_n and presetn are asynchronous and reach only the reset synchronizers.
# Their paths are bounded to one core period instead of being timed against
# a clock. Removal is not checked, because a release that meets the clock
# edge only delays the synchronized release by one cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---- Clock crossings -------------------------------------------------------

# clk and pclk are asynchronous. Every path between them ends at a
# synchronizer or at a register loaded under a synchronized handshake, so it
# is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
