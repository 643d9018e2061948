# deliberate test fault
# ----------------------------------------------------------------------------
# pin_shift.tcl : move one pin of a database copy along its edge
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# The pin FAULT_PIN moves north by FAULT_SHIFT um, south where it is
# negative, on its own layer.
set block [ord::get_db_block]
set shift [expr {round($::env(FAULT_SHIFT) * [$block getDefUnits])}]
set bterm [$block findBTerm $::env(FAULT_PIN)]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
  puts "FAIL  pin_shift: no placed pin $::env(FAULT_PIN)"
  exit 1
}
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
$pin setPlacementStatus FIRM
puts "$::env(FAULT_PIN) moved from y [expr {double($y0) / [$block getDefUnits]}] by $::env(FAULT_SHIFT) um"

write_db $::env(FAULT_OUTPUT)
