# ----------------------------------------------------------------------------
# setup.tcl : engine design, libraries and constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $::flow_dir/lib/scan.tcl
source $::flow_dir/lib/pins.tcl
source $::flow_dir/engine/settings.tcl

set ::design swa_engine
set ::corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set tile_dir $::env(TILE_RESULTS_DIR)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs have typical views only, which serve every corner. A derivative
# with other macros names them in its settings.
if {![info exists ::sram_masters]} {
  set ::sram_masters {fakeram_256x128 fakeram7_128x64}
}
foreach master $::sram_masters {
  lappend ::extra_lefs $::platform_dir/lef/$master.lef
  foreach lib_corner {SS TT FF} {
    dict lappend ::extra_libs $lib_corner $::platform_dir/lib/NLDM/$master.lib
  }
}
lappend ::extra_lefs $tile_dir/swa_tile.lef
foreach lib_corner {SS TT FF} {
  dict lappend ::extra_libs $lib_corner $tile_dir/swa_tile_[string tolower $lib_corner].lib
}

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
