# deliberate test fault
# ----------------------------------------------------------------------------
# tile_pin_offset.tcl : move one east pin of a tile database copy
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# feed_out_kvalid moves two tracks north, off its partner's offset.
set block [ord::get_db_block]
set bterm [$block findBTerm feed_out_kvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {2 * [$layer getPitch]}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]

odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer {*}$corners
$moved setPlacementStatus PLACED
puts "feed_out_kvalid moved by [expr {double($shift) / [$block getDefUnits]}] um"

write_db $::env(FAULT_OUTPUT)
