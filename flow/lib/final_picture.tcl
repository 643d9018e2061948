# ----------------------------------------------------------------------------
# final_picture.tcl : picture of a routed level from its DEF
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl

set level $::env(LEVEL)
if {$level eq "engine"} {
  lappend ::extra_lefs $::platform_dir/lef/fakeram_256x128.lef
  lappend ::extra_lefs $::platform_dir/lef/fakeram7_256x256.lef
  lappend ::extra_lefs $::platform_dir/lef/fakeram7_128x64.lef
  lappend ::extra_lefs $::env(TILE_RESULTS_DIR)/views/swa_tile.lef
}
read_physical
read_def $::results_dir/6_final.def

# Supply nets and fillers are hidden, so the signal routing shows over the
# cells.
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}

# Microns per pixel
set resolution [expr {$level eq "engine" ? 0.25 : 0.1}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
