# deliberate test fault
# ----------------------------------------------------------------------------
# turn_register_bypass.tcl : chain 0 skips its turn register
# ----------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)

# The loads of the first turn register's output move to its input net.
set block [ord::get_db_block]
set turn [$block findInst {scan_turn[0]$_DFF_P_}]
if {$turn eq "NULL"} {
  puts "FAIL  turn_register_bypass: no instance scan_turn\[0\]"
  exit 1
}
set input_net [[$turn findITerm D] getNet]
set output_net [[$turn findITerm QN] getNet]

set moved 0
foreach iterm [$output_net getITerms] {
  if {[$iterm getInst] eq $turn} {
    continue
  }
  $iterm disconnect
  $iterm connect $input_net
  incr moved
}
foreach bterm [$output_net getBTerms] {
  $bterm connect $input_net
  incr moved
}
puts "[$turn getName]: $moved loads moved to [$input_net getName]"

write_db $::env(FAULT_OUTPUT)
