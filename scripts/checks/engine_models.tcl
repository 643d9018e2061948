# ----------------------------------------------------------------------------
# engine_models.tcl : engine port slack, flat or through the engine's model
# ----------------------------------------------------------------------------

# One corner a session. The flat view reads the engine and tile netlists with
# their extracted parasitics; the model view reads a one-instance wrapper of
# the engine's timing model. Both read the engine's functional constraints
# with the port budgets counted from the clock edge at the port, and with
# scan_en free, as the model is written.

set flow_lib [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib]
source $flow_lib/common.tcl
source [file join [file dirname [file normalize [info script]]] srams.tcl]

set view   $::env(MODELS_VIEW)
set corner $::env(MODELS_CORNER)
set output $::env(MODELS_OUTPUT)
set tiles  8

proc check_fail {message} {
  puts "FAIL  check-engine-models: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    check_fail "missing input $path"
  }
  puts "models: reading $path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The SRAM views are read in both views, since the constraints derate them.
add_sram_libraries $corner
if {$view eq "model"} {
  need_file $::env(MODELS_ENGINE_LIB)
  dict lappend ::extra_libs $corner $::env(MODELS_ENGINE_LIB)
} elseif {$view ne "flat"} {
  check_fail "unknown view $view"
}
read_libraries $corner

if {$view eq "flat"} {
  need_file $::env(MODELS_TILE_NETLIST)
  read_verilog $::env(MODELS_TILE_NETLIST)
  need_file $::env(MODELS_ENGINE_NETLIST)
  read_verilog $::env(MODELS_ENGINE_NETLIST)
  link_design swa_engine
  check_sram_models
  need_file $::env(MODELS_ENGINE_SPEF)
  read_spef $::env(MODELS_ENGINE_SPEF)
  need_file $::env(MODELS_TILE_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(MODELS_TILE_SPEF)
  }
} else {
  need_file $::env(MODELS_WRAPPER)
  read_verilog $::env(MODELS_WRAPPER)
  link_design swa_engine_model_top
  if {[llength [get_cells -quiet u_engine]] != 1} {
    check_fail "the wrapper holds no instance u_engine"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints count the port budgets from the mean clock arrival at the
# engine's registers, which the model view has none of. Both views here
# count them from the clock edge at the port, so each compares one path
# against the other and not two anchors.
proc take_over_anchor {command code result op} {
  if {[info procs ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    proc ::at_mean_arrival {clock} {
      return [list -clock $clock]
    }
  }
}

set ::clock_tree_built 1
need_file $::env(MODELS_SDC)
trace add execution source leave take_over_anchor
read_constraints $::env(MODELS_SDC)
trace remove execution source leave take_over_anchor
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The constraints bound the asynchronous resets by a delay that ignores clock
# latency, which a model cannot carry: its arcs count from its clock pin. The
# constraints leave scan_en without a budget. Both views here time these
# three ports against their clocks from an edge at the port, so that every
# arc of the model is compared.
# The resets keep their hold exception, which the model was written with.
# scan_en is timed at each clock's registers against that clock only.
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_input_delay 0 -clock clk  [get_ports scan_en]
set_input_delay 0 -clock pclk -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk]  -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni {clk pclk}} {
    lappend ports $port
  }
}
if {[llength $ports] == 0} {
  check_fail "no ports in the $view view"
}

set handle [open $output w]
puts $handle "port\tsetup_ps\thold_ps"
set worst [dict create setup {} hold {}]
set worst_slack [dict create setup 1e30 hold 1e30]
foreach port $ports {
  set row [get_full_name $port]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack none
    } elseif {$slack < [dict get $worst_slack $check]} {
      dict set worst_slack $check $slack
      dict set worst $check $port
    }
    append row "\t$slack"
  }
  puts $handle $row
}
close $handle
puts "models: $view $corner, [llength $ports] ports written to $output"

foreach {check delay} {setup max hold min} {
  set port [dict get $worst $check]
  if {$port eq ""} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 2 \
    > [file rootname $output].$check.rpt
}
