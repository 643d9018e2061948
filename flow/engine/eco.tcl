# ----------------------------------------------------------------------------
# eco.tcl : engine violation check and repair after routing
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/lib/route.tcl
source $::flow_dir/lib/eco.tcl
source $::flow_dir/engine/settings.tcl

# Repair margins in ps, as in the last round of the routing stage
set ::setup_margin 0
set ::hold_margin  8

set ::sdc_file $::env(SDC_FILE)
read_engine_macro_views {SS FF}
open_stage $::results_dir/5_route.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_extraction_rules_file $::extraction_rules
read_spef $::results_dir/5_route.spef
read_constraints_on_tree
release_scan_enable

# Where tiles stand in two rows, the nets that turn from one row to the
# other are released to this stage's repair. It buffers every one of them,
# also those within the tile's slew limit, because it guards nets into and
# over the tiles against crosstalk as well.
if {[info exists ::buffer_row_turns] && $::buffer_row_turns} {
  set turn_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} {
      continue
    }
    set rows {}
    foreach iterm [$net getITerms] {
      dict set rows [[[$iterm getInst] getBBox] yMin] 1
    }
    if {[dict size $rows] > 1} {
      $net setDoNotTouch 0
      incr turn_nets
    }
  }
  puts "5_eco: $turn_nets nets between the rows released to the repair"
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

file delete $::results_dir/5_eco.violations.rpt
set found [report_violations 5_eco "on the routed database"]

# A copy keeps the date of its source, which would leave it older than the
# stage's stamp and redo the stage on every call, so it is dated now.
if {[violation_count $found] == 0} {
  puts "5_eco: nothing to fix, the routed database is kept as it is"
  foreach suffix {odb def spef} {
    file copy -force $::results_dir/5_route.$suffix $::results_dir/5_eco.$suffix
    file mtime $::results_dir/5_eco.$suffix [clock seconds]
  }
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_violations 5_eco $found

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

report_final_checks 5_eco
check_supply_pins
check_macros
report_stage_size 5_eco
save_stage 5_eco

extract_stage_parasitics 5_eco
release_scan_enable
report_violations 5_eco "after the fix"
report_stage_corners 5_eco
