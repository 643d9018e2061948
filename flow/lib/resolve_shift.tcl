# ----------------------------------------------------------------------------
# resolve_shift.tcl : shift constraints with resolved port budgets
# ----------------------------------------------------------------------------

set ::flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::flow_dir/lib/common.tcl
source $::flow_dir/lib/corners.tcl

set level $::env(LEVEL)
source $::flow_dir/$level/settings.tcl

# The budgets count from the mean clock arrival on the routed tree, which
# write_sdc gives as a reference register, so the copy needs no procedure
# of the sign-off command.
set ::sdc_file $::env(SHIFT_SDC)
if {$level eq "engine"} {
  read_engine_macro_views {SS}
}
open_stage $::results_dir/6_final.odb {SS}
read_spef $::results_dir/6_final.spef
read_constraints_on_tree
write_sdc $::results_dir/6_final.shift.sdc
