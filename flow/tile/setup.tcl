# ----------------------------------------------------------------------------
# setup.tcl : tile design, libraries and constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $::flow_dir/lib/scan.tcl
source $::flow_dir/lib/pins.tcl
source $::flow_dir/lib/regions.tcl
source $::flow_dir/tile/settings.tcl

set ::design swa_tile
set ::corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$::stage_input eq ""} {
  read_physical
  read_libraries $::corner
  read_verilog $::results_dir/1_synth.v
  link_design $::design
} else {
  read_db $::stage_input
  read_libraries $::corner
}

if {![info exists ::sdc_file]} {
  set ::sdc_file $::env(SDC_FILE)
}
read_constraints $::sdc_file
set_layer_parasitics

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
