# ----------------------------------------------------------------------------
# reports.tcl : stage figures at every corner
# ----------------------------------------------------------------------------

proc picoseconds {value} {
  return [format %.1f $value]
}

# Setup and hold at each corner of the session, with the worst paths of
# each in the stage's timing report.
proc report_stage_corners {stage} {
  set report $::results_dir/$stage.timing.rpt
  file delete $report
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    set setup_worst [worst_slack -max -corner $corner]
    set setup_total [total_negative_slack -max -corner $corner]
    set hold_worst  [worst_slack -min -corner $corner]
    set hold_total  [total_negative_slack -min -corner $corner]
    puts "$stage timing at $corner: setup wns [picoseconds [expr {min($setup_worst, 0.0)}]] ps,\
      tns [picoseconds $setup_total] ps, worst [picoseconds $setup_worst] ps,\
      hold worst [picoseconds $hold_worst] ps, tns [picoseconds $hold_total] ps"
  }
}

# Clock latency from the clock pin to the register clock pins, and skew
# between registers joined by a path, for each clock and corner.
proc report_stage_clocks {stage {clocks {}}} {
  if {$clocks eq ""} {
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
  }
  set report $::results_dir/$stage.clocks.rpt
  file delete $report
  foreach corner $::corners {
    foreach clock $clocks {
      with_output_to_variable latency {report_clock_latency -corner $corner -clock $clock}
      with_output_to_variable skew {report_clock_skew -corner $corner -clock $clock}
      set handle [open $report a]
      puts $handle "---- $clock at $corner\n$latency\n$skew"
      close $handle
      set earliest ""
      set latest ""
      foreach line [split $latency "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
          if {$earliest eq "" || $low < $earliest} {
            set earliest $low
          }
          if {$latest eq "" || $high > $latest} {
            set latest $high
          }
        }
      }
      set setup_skew ""
      regexp {(-?[0-9.]+)\s+setup skew} $skew -> setup_skew
      puts "$stage clock $clock at $corner: latency $earliest to $latest ps, skew $setup_skew ps"
    }
  }
}

# Cells, their area and the utilization of the core, without fillers and
# taps in the cell count, as sign-off counts them.
proc report_stage_size {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s design: %d cells, cell area %.1f um2, utilization %.1f%%" \
    $stage $cells $cell_area [expr {100.0 * $used_area / $core_area}]]
}

# Router markers and antenna violations of a routed stage
proc report_final_checks {stage} {
  set report $::results_dir/$stage.drc.rpt
  drt::check_drc -output_file $report
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  set antennas [check_antennas -report_file $::results_dir/$stage.antenna.rpt]
  puts "$stage routing: $markers router markers, $antennas antenna violations"
}

# Clock latency at each tile's clock pin, read from the capture side of
# the worst path into the tile's feed inputs at each corner.
proc report_tile_clocks {stage} {
  set period [get_property [get_clocks clk] period]
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "swa_tile"} {
      lappend tiles [$inst getName]
    }
  }
  set tiles [lsort -dictionary $tiles]
  foreach corner $::corners {
    set latencies {}
    foreach tile $tiles {
      with_output_to_variable report {
        report_checks -path_delay max -corner $corner -to [get_pins $tile/feed_in_kvalid] \
          -format full_clock_expanded -digits 1
      }
      set pin [string map {. \\.} $tile/clk]
      foreach line [split $report "\n"] {
        if {[regexp "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+)\\s+\\S\\s+$pin " $line -> arrival]} {
          set latency [expr {$arrival - $period}]
        }
      }
      lappend latencies [format %.1f $latency]
    }
    set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    puts "$stage clock tiles at $corner: latency [join $latencies {, }] ps, spread [format %.1f $spread] ps"
  }
}
