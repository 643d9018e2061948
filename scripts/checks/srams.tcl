# ----------------------------------------------------------------------------
# srams.tcl : SRAM timing views of the check sessions
# ----------------------------------------------------------------------------

# The engine's SRAM masters are the strip's unless CHECK_SRAMS names others.
set ::check_srams {fakeram_256x128 fakeram7_128x64}
if {[info exists ::env(CHECK_SRAMS)] && [string trim $::env(CHECK_SRAMS)] ne ""} {
  set ::check_srams [string trim $::env(CHECK_SRAMS)]
}

proc add_sram_libraries {corner} {
  foreach master $::check_srams {
    dict lappend ::extra_libs $corner $::platform_dir/lib/NLDM/$master.lib
  }
}

# An SRAM whose master has no Liberty view is linked as an empty box, and
# every path through it would drop out of the figures unreported, so the
# session stops on it.
proc check_sram_models {} {
  set cells [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
  set missing {}
  foreach cell $cells {
    if {[get_property $cell liberty_cell] eq "NULL"} {
      lappend missing "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if {[llength $missing] > 0} {
    check_fail "[llength $missing] of [llength $cells] SRAMs have no timing view among $::check_srams,\
      first [lindex $missing 0]"
  }
  puts "srams: [llength $cells] SRAMs timed with the views of $::check_srams"
}
