# ----------------------------------------------------------------------------
# spare_picture.tcl : picture of a west region with its spare cells marked
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl

lappend ::extra_lefs $::platform_dir/lef/fakeram_256x128.lef
lappend ::extra_lefs $::platform_dir/lef/fakeram7_256x256.lef
lappend ::extra_lefs $::platform_dir/lef/fakeram7_128x64.lef
lappend ::extra_lefs $::env(TILE_RESULTS_DIR)/views/swa_tile.lef
read_physical
read_def $::results_dir/6_final.def

# Signal wires, supplies and fill are hidden, so that the cells show. Free
# spares are marked in one colour and taken ones in another. Selection needs
# the GUI, which runs offscreen.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
set taken {}
if {[info exists ::env(PICTURE_TAKEN)]} {
  set taken $::env(PICTURE_TAKEN)
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    select -type Inst -name $name -highlight [expr {$name in $taken ? 3 : 0}]
  }
}

save_image -resolution 0.2 -area {0 0 223 131.76} {*}$options $::env(PICTURE)
exit
