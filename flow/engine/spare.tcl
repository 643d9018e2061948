# ----------------------------------------------------------------------------
# spare.tcl : spare-cell pool on the ECO engine database
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl
source $::flow_dir/lib/reports.tcl
source $::flow_dir/lib/route.tcl
source $::flow_dir/lib/eco.tcl
source $::flow_dir/lib/scan.tcl
source $::flow_dir/engine/settings.tcl
source $::flow_dir/spare/pool.tcl
source $::flow_dir/spare/content.tcl

set ::sdc_file $::env(SDC_FILE)
set base_dir   $::env(SPARE_BASE)
read_engine_macro_views {SS FF}
open_stage $base_dir/6_final.odb {SS FF}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
read_spef $base_dir/6_final.spef
read_constraints_on_tree
release_scan_enable
report_stage_corners 5_spare_base

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Fill is counted in the snapshot, so that only the spares and their ties
# show as new cells. It comes back once they are placed and routed.
set snapshot [design_snapshot]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Registers of the top
# ----------------------------------------------------------------------------

set top_registers {}
set register_clock [dict create]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      dict set register_clock $inst $clock
      lappend top_registers $inst
    }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers sorted by distance from a point
proc registers_near {point registers} {
  set ranked {}
  foreach inst $registers {
    lappend ranked [list [distance $point [inst_center $inst]] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc short_master {master} {
  return [lindex [split $master _] 0]
}

set spares {}
set spare_cluster [dict create]
set cluster_index 0
foreach centre $::spare_clusters {
  incr cluster_index
  lassign $centre centre_x centre_y
  set cells 0
  foreach {master count} $::spare_content {
    incr cells $count
  }
  set columns [expr {int(ceil(sqrt($cells)))}]
  set rows    [expr {int(ceil(double($cells) / $columns))}]
  set side    [expr {$::spare_cluster_side * $dbu}]
  set left    [expr {int($centre_x * $dbu - $side / 2)}]
  set bottom  [expr {int($centre_y * $dbu - $side / 2)}]

  set slot 0
  foreach {master count} $::spare_content {
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
      flow_fail "spare master $master not found"
    }
    for {set number 1} {$number <= $count} {incr number} {
      set name spare_${cluster_index}_[short_master $master]_$number
      set inst [odb::dbInst_create $block $lib_master $name]
      set x [expr {$left + int(($slot % $columns) * $side / $columns)}]
      set y [expr {$bottom + int(($slot / $columns) * $side / $rows)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      dict set spare_cluster $inst $cluster_index
      incr slot
    }
  }
}
puts "spare: [llength $spares] cells in [llength $::spare_clusters] clusters"

place_changed_cells $snapshot

# ----------------------------------------------------------------------------
# Tie-off
# ----------------------------------------------------------------------------

# Every input of a spare gate and the data input of every spare flip-flop
# goes to a low tie cell. Clock, scan enable and scan input are wired below.
set placed [design_snapshot]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ties {}
for {set cluster 1} {$cluster <= [llength $::spare_clusters]} {incr cluster} {
  set inputs {}
  foreach inst $spares {
    if {[dict get $spare_cluster $inst] != $cluster} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
        continue
      }
      lassign [inst_center $inst] x y
      lappend inputs [list $y $x $iterm]
    }
  }
  set inputs [lsort -integer -index 0 [lsort -integer -index 1 $inputs]]

  set tie_number 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_loads} {
    set group [lrange $inputs $first [expr {$first + $::spare_tie_loads - 1}]]
    incr tie_number
    set name spare_${cluster}_tie_$tie_number
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block spare_${cluster}_low_$tie_number]
    [$tie findITerm L] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry y x iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    lappend ties $tie
  }
}
puts "spare: [llength $ties] tie cells"

place_changed_cells $placed

# ----------------------------------------------------------------------------
# Clocks of the spare flip-flops
# ----------------------------------------------------------------------------

# A spare flip-flop takes the clock that most of its nearest registers have,
# and the leaf net of one of the three nearest registers of that clock, in
# turn, so that no leaf takes a whole cluster.
set spare_flops {}
foreach inst $spares {
  if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    lappend spare_flops $inst
  }
}

set flop_clock [dict create]
set turn [dict create]
foreach inst $spare_flops {
  set here [inst_center $inst]
  set near [registers_near $here $top_registers]
  set votes [dict create clk 0 pclk 0]
  foreach voter [lrange $near 0 [expr {$::spare_clock_voters - 1}]] {
    dict incr votes [dict get $register_clock $voter]
  }
  set clock [expr {[dict get $votes pclk] > [dict get $votes clk] ? "pclk" : "clk"}]
  dict set flop_clock $inst $clock

  set leaves {}
  foreach register $near {
    if {[dict get $register_clock $register] ne $clock} {
      continue
    }
    set net [[$register findITerm CLK] getNet]
    if {$net ni $leaves} {
      lappend leaves $net
    }
    if {[llength $leaves] == 3} {
      break
    }
  }
  set key [dict get $spare_cluster $inst]
  dict incr turn $key
  set leaf [lindex $leaves [expr {[dict get $turn $key] % [llength $leaves]}]]
  [$inst findITerm CLK] connect $leaf
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The spare scan flip-flops of a cluster form one run of chain 8 (clk) or
# chain 9 (pclk), cut in after the nearest register of that chain whose
# output feeds the next scan input directly.
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set linked [dict create clk {} pclk {}]
foreach inst $top_registers {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [scan_successor $inst] ne ""} {
    dict lappend linked [dict get $register_clock $inst] $inst
  }
}

set report [open $::results_dir/5_spare.cells.rpt w]
for {set cluster 1} {$cluster <= [llength $::spare_clusters]} {incr cluster} {
  foreach clock {clk pclk} {
    set run {}
    foreach inst $spare_flops {
      if {[dict get $spare_cluster $inst] == $cluster && [dict get $flop_clock $inst] eq $clock
          && [regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend run $inst
      }
    }
    if {[llength $run] == 0} {
      continue
    }
    set previous [lindex [registers_near [inst_center [lindex $run 0]] [dict get $linked $clock]] 0]
    set next [scan_successor $previous]
    set enable [[$previous findITerm SE] getNet]
    $next disconnect
    set net [[$previous findITerm QN] getNet]
    foreach inst $run {
      [$inst findITerm SE] connect $enable
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    $next connect $net
    puts $report "cluster $cluster chain $clock: [$previous getName] -> [llength $run] spares ->\
      [[$next getInst] getName]"
  }
}
if {[scan_unstitched] > 0} {
  flow_fail "[scan_unstitched] scan flops are not on a chain"
}

puts $report ""
foreach inst [concat $spares $ties] {
  lassign [inst_center $inst] x y
  set clock ""
  if {[dict exists $flop_clock $inst]} {
    set clock " [dict get $flop_clock $inst] [[[$inst findITerm CLK] getNet] getName]"
  }
  puts $report [format "%-28s %-24s %9.3f %9.3f%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}
close $report

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set changed [changed_cells $snapshot]
set nets [changed_nets $snapshot]
puts "5_spare: [llength $changed] new or moved cells, [llength $nets] nets to route again"
route_changed_nets 5_spare $nets

set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $::results_dir/5_spare.drc.rpt -verbose 1
}
place_fillers
global_connect

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

report_final_checks 5_route
check_supply_pins
check_macros
report_stage_size 5_route
save_stage 5_route

extract_stage_parasitics 5_route
release_scan_enable
report_stage_corners 5_route
