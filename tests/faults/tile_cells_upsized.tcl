# deliberate test fault
# ----------------------------------------------------------------------------
# tile_cells_upsized.tcl : hold buffers of a tile copy made larger
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# Every hold buffer takes the largest buffer of its flavour, which adds
# about two points of the core to the cell area.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx\d+\w*_ASAP7_75t_(\w+)$} $master -> flavour]} {
    continue
  }
  set larger [$db findMaster BUFx24_ASAP7_75t_$flavour]
  if {$larger eq "NULL"} {
    puts "FAIL  tile_cells_upsized: no BUFx24 of flavour $flavour"
    exit 1
  }
  $inst swapMaster $larger
  incr swapped
}
puts "$swapped hold buffers upsized"

write_db $::env(FAULT_OUTPUT)
