# deliberate test fault
# ----------------------------------------------------------------------------
# macro_shift.tcl : move macros of an engine database copy
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# Each macro of FAULT_MACROS moves east by FAULT_SHIFT um, west where it is
# negative, and keeps its orientation.
set block [ord::get_db_block]
set shift [expr {round($::env(FAULT_SHIFT) * [$block getDefUnits])}]
foreach name $::env(FAULT_MACROS) {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} {
    puts "FAIL  macro_shift: no instance $name"
    exit 1
  }
  lassign [$macro getLocation] x y
  set status [$macro getPlacementStatus]
  $macro setPlacementStatus PLACED
  $macro setLocation [expr {$x + $shift}] $y
  $macro setPlacementStatus $status
  puts "[$macro getName] ([$macro getOrient]) moved from x [expr {double($x) / [$block getDefUnits]}] by $::env(FAULT_SHIFT) um"
}

write_db $::env(FAULT_OUTPUT)
