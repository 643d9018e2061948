# ----------------------------------------------------------------------------
# corners.tcl : stage sessions timed at several corners
# ----------------------------------------------------------------------------

set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

proc read_corner_libraries {corner} {
  foreach vt $::vt_flavors {
    foreach {family release} $::lib_releases {
      set pattern $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.lib*
      foreach lib [glob $pattern] {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {[dict exists $::extra_libs $corner]} {
    foreach lib [dict get $::extra_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Corners must be named before any library is read, so a stage that times
# more than one corner opens its database here and not through setup.tcl.
proc open_stage {input corners} {
  read_db $input
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner
  }
  set ::corner [lindex $corners 0]
  set ::corners $corners
  read_constraints $::sdc_file
  set_layer_parasitics
  set_dont_use $::dont_use_cells
}

# After the tree is built the port budgets are taken from the mean clock
# arrival at the registers, which the constraints find only when
# ::clock_tree_built is set before they are read again. That arrival is
# taken when they are read, so they are read again after every change of
# the parasitics.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_constraints $::sdc_file
  set_propagated_clock [all_clocks]
}

# scan_en is held low by case analysis in the functional constraints, which
# leaves the shift paths into SI out of hold repair. Repairs run with it
# released, so both data inputs of every scan flop are repaired.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# A timing model written with set_driving_cell on the clock port counts
# that cell's delay into every arc, which makes hold at the next level look
# better than flat timing. Views are written from a copy without it.
proc write_constraints_without_drivers {input output} {
  set source [open $input]
  set target [open $output w]
  set skipping 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set skipping 1
    }
    if {!$skipping} {
      puts $target $line
    }
    if {$skipping && ![regexp {\\$} $line]} {
      set skipping 0
    }
  }
  close $source
  close $target
}

# SRAMs have a typical view only, which serves every corner. Tiles come
# with a timing model of each corner from the tile's own views.
proc read_engine_macro_views {corners} {
  if {![info exists ::sram_masters]} {
    set ::sram_masters {fakeram_256x128 fakeram7_128x64}
  }
  foreach corner $corners {
    foreach master $::sram_masters {
      dict lappend ::extra_libs $corner $::platform_dir/lib/NLDM/$master.lib
    }
    dict lappend ::extra_libs $corner $::env(TILE_RESULTS_DIR)/views/swa_tile_$corner.lib
  }
}
