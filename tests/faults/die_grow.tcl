# deliberate test fault
# ----------------------------------------------------------------------------
# die_grow.tcl : grow the die of an engine database copy
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# The east edge moves FAULT_GROW_X um east and the north edge FAULT_GROW_Y
# um north. Macros, cells and rows stay.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
$die set_xhi [expr {[$die xMax] + round($::env(FAULT_GROW_X) * $dbu)}]
$die set_yhi [expr {[$die yMax] + round($::env(FAULT_GROW_Y) * $dbu)}]
$block setDieArea $die
set grown [$block getDieArea]
puts [format "die grown to %.3f x %.3f um" [expr {double([$grown dx]) / $dbu}] [expr {double([$grown dy]) / $dbu}]]

write_db $::env(FAULT_OUTPUT)
