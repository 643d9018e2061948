# deliberate test fault
# ----------------------------------------------------------------------------
# macro_turn.tcl : turn one macro of an engine database copy
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# The macro keeps its place and takes orientation FAULT_ORIENT.
set block [ord::get_db_block]
set macro [$block findInst $::env(FAULT_MACRO)]
if {$macro eq "NULL"} {
  puts "FAIL  macro_turn: no instance $::env(FAULT_MACRO)"
  exit 1
}
set orient [$macro getOrient]
set status [$macro getPlacementStatus]
set x0 [[$macro getBBox] xMin]
set y0 [[$macro getBBox] yMin]
$macro setPlacementStatus PLACED
$macro setOrient $::env(FAULT_ORIENT)

# Turning moves the box about the origin, so the origin follows to keep the
# box's lower left corner.
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $x0 - [[$macro getBBox] xMin]}] [expr {$y + $y0 - [[$macro getBBox] yMin]}]
$macro setPlacementStatus $status
set dbu [$block getDefUnits]
puts [format "%s turned from %s to %s, lower left at %.3f %.3f um" [$macro getName] $orient [$macro getOrient] \
  [expr {double([[$macro getBBox] xMin]) / $dbu}] [expr {double([[$macro getBBox] yMin]) / $dbu}]]

write_db $::env(FAULT_OUTPUT)
