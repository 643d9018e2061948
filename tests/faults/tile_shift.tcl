# deliberate test fault
# ----------------------------------------------------------------------------
# tile_shift.tcl : move one tile of an engine database copy
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# The tile moves east by FAULT_SHIFT um, west where it is negative.
set block [ord::get_db_block]
set tile [$block findInst $::env(FAULT_TILE)]
if {$tile eq "NULL"} {
  puts "FAIL  tile_shift: no instance $::env(FAULT_TILE)"
  exit 1
}
set shift [expr {round($::env(FAULT_SHIFT) * [$block getDefUnits])}]
lassign [$tile getLocation] x y
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + $shift}] $y
$tile setPlacementStatus $status
puts "[$tile getName] ([$tile getOrient]) moved from x [expr {double($x) / [$block getDefUnits]}] by $::env(FAULT_SHIFT) um"

write_db $::env(FAULT_OUTPUT)
