# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ---- Libraries -------------------------------------------------------------

# Standard cells come first, since the first library sets the units (ps, fF).
# The fakeram views are in ns and pF and follow them.
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ---- Cells -----------------------------------------------------------------

# Every flip-flop must have a scan twin for the swap after the floorplan:
# DFFHQNx1 to x3 map to SDFHx1 to x3. DFFHQx4 and the falling-edge flops
# have none. Latches, clock gates and the asynchronous flops stay barred,
# while the wrappers' own instances of such cells stay as written.
set barred {DFFHQx4_* DFFLQ* SDF* DFFASRHQN* DHLx* DLLx* ICG*}

# The platform bars its small-drive cells. A level built for area may take
# them (SYNTH_SMALL_CELLS=1).
if {![info exists ::env(SYNTH_SMALL_CELLS)] || $::env(SYNTH_SMALL_CELLS) ne "1"} {
    lappend barred *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use $barred

# ---- Sources ---------------------------------------------------------------

# Registers keep the names and the polarity of the RTL, also where they are
# constant or equal to others, so that the netlist pairs with the RTL
# register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

link_design $top

# ---- Constraints -----------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, which the
# constraints name only once a tree is built. A zero latency here keeps the
# estimated tree depth off the port paths, so they see the same budget.
set_clock_latency 0 [all_clocks]

# Synthesis aims at the clock exactly and spends any spare time on area. A
# late cell derate 5% above that of layout leaves room for what placement
# and the clock tree take.
set_timing_derate -late 1.10 -cell_delay

# An always-enabled clock gate would be removed, so the wrapped gates are
# held as placed.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ---- Synthesis -------------------------------------------------------------

# A level that must fit an outline fixed before it is built for area.
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    set goal [list -goal $::env(SYNTH_GOAL)]
}
synthesize {*}$goal -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# ---- Results ---------------------------------------------------------------

write_netlist $out_dir/1_synth.v
write_register_record $out_dir/synth_registers.tsv

report_results                      > $out_dir/synth_results.txt
report_cell_usage                   > $out_dir/synth_stat.txt
report_design_area                  > $out_dir/synth_area.txt
report_checks -path_count 8         > $out_dir/synth_paths.txt
report_estimate -path_count 4       > $out_dir/synth_estimate.txt
report_check_types -max_slew -max_capacitance > $out_dir/synth_electrical.txt

# Threshold mix by cell count
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set mix [open $out_dir/synth_vt.txt w]
dict for {flavour count} $counts {
    puts $mix [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $mix [format "%-6s %8d" total $total]
close $mix
