# ----------------------------------------------------------------------------
# targets.tcl : floorplan, clock and threshold figures of one level
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib]
source $flow_lib/common.tcl
source [file join [file dirname [file normalize [info script]]] srams.tcl]

set view   $::env(TARGET_VIEW)
set corner $::env(TARGET_CORNER)
set output [open $::env(TARGET_OUTPUT) w]
set tiles  8

proc check_fail {message} {
  puts "FAIL  check-targets: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    check_fail "missing input $path"
  }
  puts "targets: reading $path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
}

proc figure {name value} {
  puts $::output "$name $value"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc physical_only {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

# Late rising arrival at each flop clock pin of one clock. It carries the
# constraints' late derate, and skew is taken as the spread of these.
proc flop_arrivals {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![regexp {^(SDFH|DFF)} $cell]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc spread {name arrivals} {
  if {[dict size $arrivals] == 0} {
    figure ${name}_count 0
    return
  }
  set values [lsort -real [dict values $arrivals]]
  set high [lindex $values end]
  set low [lindex $values 0]
  foreach {pin value} $arrivals {
    if {$value == $high} {
      set latest $pin
    }
  }
  figure ${name}_count [dict size $arrivals]
  figure ${name}_max_ps [format %.1f $high]
  figure ${name}_min_ps [format %.1f $low]
  figure ${name}_spread_ps [format %.1f [expr {$high - $low}]]
  figure ${name}_latest $latest
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

add_sram_libraries $corner
if {$view eq "engine"} {
  need_file $::env(TARGET_TILE_LIB)
  dict lappend ::extra_libs $corner $::env(TARGET_TILE_LIB)
}
read_libraries $corner

if {$view eq "flat"} {
  need_file $::env(TARGET_TILE_NETLIST)
  need_file $::env(TARGET_ENGINE_NETLIST)
  read_verilog $::env(TARGET_TILE_NETLIST)
  read_verilog $::env(TARGET_ENGINE_NETLIST)
  link_design swa_engine
  check_sram_models
  need_file $::env(TARGET_ENGINE_SPEF)
  need_file $::env(TARGET_TILE_SPEF)
  read_spef $::env(TARGET_ENGINE_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(TARGET_TILE_SPEF)
  }
} else {
  need_file $::env(TARGET_DB)
  read_db $::env(TARGET_DB)
  check_sram_models
  if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
    need_file $::env(TARGET_SPEF)
    read_spef $::env(TARGET_SPEF)
  } else {
    set_layer_parasitics
    estimate_parasitics -placement
  }
}

# A placed database has no tree yet, and its clocks stay ideal.
set tree [expr {$::env(TARGET_CLOCKS) eq "propagated"}]
if {$tree} {
  set ::clock_tree_built 1
}
need_file $::env(TARGET_SDC)
read_constraints $::env(TARGET_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
figure clock_tree [expr {$tree ? "built" : "none"}]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

if {$tree} {
  if {$view eq "tile"} {
    spread tile_flops [flop_arrivals clk]
  } elseif {$view eq "flat"} {
    spread engine_flops [flop_arrivals clk]
    spread apb_flops [flop_arrivals pclk]
  } else {
    set pins {}
    for {set tile 0} {$tile < $tiles} {incr tile} {
      set pin [get_pins u_tile_$tile/clk]
      dict set pins [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    spread tile_pins $pins
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        dict set pins [get_full_name $pin] [get_property $pin arrival_max_rise]
      }
    }
    spread sram_pins $pins
    spread top_flops [flop_arrivals clk]
  }
}

if {$view eq "flat"} {
  close $output
  exit 0
}

# ----------------------------------------------------------------------------
# Utilization and thresholds
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "swa_tile"} {
    lappend tile_insts $inst
  }
}
set tile_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tile_insts]

# The tile is measured over its core, the engine over its west region (the
# full core height west of the westernmost tile) with the SRAMs counted in.
if {$view eq "tile"} {
  set region_x1 [$core xMax]
} else {
  if {[llength $tile_insts] != $tiles} {
    check_fail "engine database holds [llength $tile_insts] tiles"
  }
  set region_x1 [[[lindex $tile_insts 0] getBBox] xMin]
}
set region_area [expr {[um [expr {$region_x1 - [$core xMin]}]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "swa_tile" || [regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  if {[[$inst getBBox] xMin] < $region_x1} {
    set used [expr {$used + [inst_area $inst]}]
  }
  if {[physical_only $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
figure region_area_um2 [format %.1f $region_area]
figure utilization_pct [format %.2f [expr {100.0 * $used / $region_area}]]
figure cells $cells
figure slvt_cells $slvt
figure slvt_pct [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# ----------------------------------------------------------------------------
# Rows, channels and outline
# ----------------------------------------------------------------------------

# Tiles that share a south edge form a row. Channels are measured between
# neighbours in a row, the central channel between two rows, and the east
# margin from the easternmost tile of each row to the die edge.
proc tile_index {inst} {
  regexp {tile\D*(\d+)} [$inst getName] -> index
  return $index
}

if {$view eq "engine"} {
  set rows {}
  foreach inst $tile_insts {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  figure tile_rows [dict size $rows]
  set margin 0
  foreach y [lsort -integer [dict keys $rows]] {
    set row [dict get $rows $y]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      figure channel_[tile_index $west]_[tile_index $east]_um \
        [format %.3f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
    }
    set margin [expr {max($margin, [$die xMax] - [[[lindex $row end] getBBox] xMax])}]
  }
  figure east_margin_um [format %.3f [um $margin]]
  if {[dict size $rows] == 2} {
    lassign [lsort -integer [dict keys $rows]] south north
    set south_y1 [[[lindex [dict get $rows $south] 0] getBBox] yMax]
    figure central_channel_um [format %.3f [um [expr {$north - $south_y1}]]]
  }
  figure die_width_um [format %.3f [um [$die dx]]]
  figure die_height_um [format %.3f [um [$die dy]]]
}

# ----------------------------------------------------------------------------
# U-turn nets
# ----------------------------------------------------------------------------

# Neighbouring tiles in different rows are joined by the U-turn nets, which
# are followed from each output of either tile through buffers and
# inverters to the other tile's inputs. Every load pin on the way is written
# with its worst slew.
proc uturn_loads {from to} {
  set loads {}
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    set found {}
    set reached 0
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set name "[$inst getName]/[[$load getMTerm] getName]"
        if {$inst eq $to} {
          lappend found [list $name tile]
          set reached 1
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend found [list $name cell]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$reached} {
      set loads [concat $loads $found]
    }
  }
  return $loads
}

if {$view eq "engine"} {
  set by_index {}
  foreach inst $tile_insts {
    dict set by_index [tile_index $inst] $inst
  }
  set loads {}
  for {set index 0} {$index < $tiles - 1} {incr index} {
    set first [dict get $by_index $index]
    set second [dict get $by_index [expr {$index + 1}]]
    if {[[$first getBBox] yMin] == [[$second getBBox] yMin]} {
      continue
    }
    set loads [concat $loads [uturn_loads $first $second] [uturn_loads $second $first]]
  }
  set handle [open [file rootname $::env(TARGET_OUTPUT)].uturn.tsv w]
  puts $handle "pin\tkind\tslew_ps"
  set worst [dict create tile {0.0 none} cell {0.0 none}]
  foreach load $loads {
    lassign $load name kind
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      check_fail "U-turn load $name is not in the timing graph"
    }
    set slew [get_property $pin slew_max]
    puts $handle "$name\t$kind\t[format %.1f $slew]"
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
  }
  close $handle
  figure uturn_loads [llength $loads]
  figure uturn_tile_pins [llength [lsearch -all -index 1 $loads tile]]
  foreach kind {tile cell} {
    lassign [dict get $worst $kind] slew name
    figure uturn_${kind}_slew_ps [format %.1f $slew]
    figure uturn_${kind}_slew_at $name
  }
}

# ----------------------------------------------------------------------------
# Pin partners
# ----------------------------------------------------------------------------

# Each pin on the west edge has its partner on the east edge: feed_in and
# feed_out, drain_out and drain_in, and the two scan halves.
proc partner {name} {
  foreach {west east} {feed_in_ feed_out_ drain_out_ drain_in_ scan_in_e scan_out_e scan_out_w scan_in_w} {
    if {[string first $west $name] == 0} {
      return $east[string range $name [string length $west] end]
    }
  }
  return ""
}

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$view eq "tile"} {
  set pairs 0
  set faults {}
  set largest 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {$x0 != [$die xMin]} {
      continue
    }
    set name [$bterm getName]
    set other [$block findBTerm [partner $name]]
    if {[partner $name] eq "" || $other eq "NULL" || [llength [$other getBPins]] == 0} {
      lappend faults "$name has no partner"
      continue
    }
    lassign [pin_box $other] u0 v0 u1 v1
    if {$u1 != [$die xMax]} {
      lappend faults "[$other getName] is not on the east edge"
      continue
    }
    set offset [expr {abs([um [expr {($y0 + $y1) - ($v0 + $v1)}]] / 2.0)}]
    set largest [expr {max($largest, $offset)}]
    if {$offset > 0} {
      lappend faults "$name and [$other getName] are [format %.3f $offset] um apart"
    }
    incr pairs
  }
  figure pin_pairs $pairs
  figure pin_offset_max_um [format %.3f $largest]
  figure pin_faults [llength $faults]
  if {[llength $faults] > 0} {
    figure pin_first_fault [lindex $faults 0]
  }
}

close $output
