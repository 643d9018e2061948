# ----------------------------------------------------------------------------
# picture.tcl : picture of a placed level from its DEF
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/lib/common.tcl

set level $::env(LEVEL)
if {$level eq "engine"} {
  lappend ::extra_lefs $::platform_dir/lef/fakeram_256x128.lef
  lappend ::extra_lefs $::platform_dir/lef/fakeram7_256x256.lef
  lappend ::extra_lefs $::platform_dir/lef/fakeram7_128x64.lef
  lappend ::extra_lefs $::env(TILE_RESULTS_DIR)/swa_tile.lef
}
read_physical
read_def $::results_dir/3_place.def

# Cells and macros are drawn without the grid, which would cover them.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
set resolution [expr {$level eq "engine" ? 0.25 : 0.1}]
save_image -resolution $resolution {*}$options $::env(PICTURE)
