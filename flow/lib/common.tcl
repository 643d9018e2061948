# ----------------------------------------------------------------------------
# common.tcl : libraries, stage files and stage checks
# ----------------------------------------------------------------------------

set ::flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set ::platform_dir $::env(PLATFORM_DIR)
set ::results_dir  $::env(RESULTS_DIR)
file mkdir $::results_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set ::vt_flavors {R L SL}
set ::lib_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set ::extra_lefs {}
set ::extra_libs {}

proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::extra_lefs {
    read_lef $lef
  }
}

# The corner is SS, TT or FF. Macro views of each corner come from ::extra_libs.
proc read_libraries {corner} {
  foreach vt $::vt_flavors {
    foreach {family release} $::lib_releases {
      set pattern $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.lib*
      foreach lib [glob $pattern] {
        read_liberty $lib
      }
    }
  }
  if {[dict exists $::extra_libs $corner]} {
    foreach lib [dict get $::extra_libs $corner] {
      read_liberty $lib
    }
  }
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Failures
# ----------------------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# Every get_* in the SDC that matches nothing fails the stage, so a renamed
# register or port cannot leave a constraint silently unapplied.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    flow_fail "constraints in $sdc match nothing ([llength $misses] warnings)"
  }
}

# Pins that match allowed (a regular expression) are left out of the count.
proc check_endpoints {report {allowed ""}} {
  check_setup -verbose -unconstrained_endpoints > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set count 0
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    if {$allowed ne "" && [regexp $allowed $pin]} {
      continue
    }
    incr count
  }
  if {$count > 0} {
    flow_fail "$count unconstrained endpoint(s), see $report"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open unconnected supply pin(s)"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] &&
          [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Stage files and reports
# ----------------------------------------------------------------------------

proc save_stage {stage} {
  write_db  $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

proc report_stage_timing {stage} {
  set report $::results_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "%s timing at %s: worst slack %.1f ps, wns %.1f ps, tns %.1f ps" \
    $stage $::corner $worst [expr {min($worst, 0.0)}] $total]
}

proc report_stage_design {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts [format "%s design: die %.3f x %.3f um, core %.3f x %.3f um, %d cells, cell area %.1f um2" \
    $stage [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $cells $area]
}
