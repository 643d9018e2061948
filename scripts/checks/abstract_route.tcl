# ----------------------------------------------------------------------------
# abstract_route.tcl : route to every signal pin of the engine's abstract
# ----------------------------------------------------------------------------

# The engine's abstract is placed in one orientation inside a block with a
# margin on every side, each engine port is wired to a pin of that block on
# its edge, and the router connects them on M2 to M7. Every net must be
# routed, with no violation left in the router's own rule check.

set flow_lib [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib]
source $flow_lib/common.tcl

set lef         $::env(ROUTE_LEF)
set wrapper     $::env(ROUTE_WRAPPER)
set orientation $::env(ROUTE_ORIENTATION)
set margin      20.0

proc check_fail {message} {
  puts "FAIL  check-abstract-route $::orientation: $message"
  exit 1
}

foreach path [list $lef $wrapper] {
  if {![file isfile $path]} {
    check_fail "missing input $path"
  }
  puts "route: reading $path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
}

# ----------------------------------------------------------------------------
# Block around the engine
# ----------------------------------------------------------------------------

lappend ::extra_lefs $lef
read_physical
read_verilog $wrapper
link_design swa_engine_model_top

set block  [ord::get_db_block]
set engine [$block findInst u_engine]
if {$engine eq "NULL"} {
  check_fail "the wrapper holds no instance u_engine"
}
set master [$engine getMaster]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {$orientation in {R90 R270 MXR90 MYR90}} {
  lassign [list $height $width] width height
}

set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] \
  -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name u_engine -location [list $margin $margin] -orientation $orientation
$engine setPlacementStatus FIRM
lassign [$engine getLocation] origin_x origin_y
puts [format "route: engine %s with its origin at (%.3f, %.3f) in a block of %.3f x %.3f um" \
  [$engine getOrient] [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] $die_x $die_y]

place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7
global_route -congestion_report_file $::results_dir/congestion_$orientation.rpt
set drc_report $::results_dir/drc_$orientation.rpt
detailed_route -output_drc $drc_report -verbose 0

# Violations in the router's report, one line per marker
set violations 0
if {[file isfile $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $handle
} else {
  check_fail "the router wrote no rule report"
}

# Every net between a block pin and an engine pin must have wiring
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 || [llength [$net getBTerms]] == 0} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$nets == 0} {
  check_fail "no net joins a block pin to the engine"
}

set verdict [expr {[llength $unrouted] == 0 && $violations == 0 ? "PASS" : "FAIL"}]
foreach name [lrange $unrouted 0 9] {
  puts "FAIL  check-abstract-route $orientation: $name has no wiring"
}
puts "$verdict  check-abstract-route $orientation: $nets nets, [llength $unrouted] without wiring,\
  $violations violations in $drc_report"
write_db $::results_dir/route_$orientation.odb
exit [expr {$verdict eq "PASS" ? 0 : 1}]
