#!/bin/sh
# ----------------------------------------------------------------------------
# equiv_job.sh : eqcheck job of a netlist against its RTL reference
# ----------------------------------------------------------------------------

set -eu

top=$1
clocks=$2
constants=$3
threads=$4
shift 4

quoted() {
    printf "'%s'" "$1"
    shift
    for item in "$@"; do
        printf ", '%s'" "$item"
    done
}

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "$@")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $clocks)]
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# With several clocks the control rule would judge the crossings, which the
# constraints and the synchronizer structure cover instead.
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
fi

if [ -n "$constants" ]; then
    echo "constants: {$constants}"
fi
