#!/bin/sh
# ----------------------------------------------------------------------------
# ci.sh : run the integration steps by group and count them
# ----------------------------------------------------------------------------

# ci.sh LOGS GROUP...
# Each group is one argument, "NAME SETTING=VALUE ...: STEP ...". The first
# runs alone, and the others then run side by side. A group runs its steps
# in turn, each as make SETTINGS STEP with its output in LOGS/STEP.log.

set -u

logs=$1
shift
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result "$logs"/*.group
lock=$logs/print.lock
run_start=$(date +%s)

# Steps of a group, in turn
#   $1 group
run_group() {
    name=${1%%[ :]*}
    head=${1%%:*}
    settings=${head#"$name"}
    steps=${1#*:}
    group_start=$(date +%s)
    group_status=0
    for step in $steps; do
        step_start=$(date +%s)
        make --no-print-directory $settings "$step" > "$logs/$step.log" 2>&1
        status=$?
        seconds=$(($(date +%s) - step_start))
        if [ $status -eq 0 ]; then
            verdict=pass
        else
            verdict=FAIL
            group_status=1
        fi
        echo "$name $step $verdict $seconds" > "$logs/$step.result"

        # One step's log at a time, so that logs of groups side by side
        # do not mix
        {
            flock 9
            echo "==== $step ($name group)"
            cat "$logs/$step.log"
            echo "==== $step: $verdict, exit $status, $seconds s"
        } 9>> "$lock"
    done
    seconds=$(($(date +%s) - group_start))
    echo "$name $seconds" > "$logs/$name.group"
    {
        flock 9
        echo "==== group $name ended after $seconds s"
    } 9>> "$lock"
    return $group_status
}

# Prerequisites of the other groups
first=$1
shift
together=yes
if ! run_group "$first"; then
    together=no
    echo "==== the first group failed, so that what it builds is missing; the other groups run one after another"
fi

# Other groups
for group in "$@"; do
    [ -n "$(echo ${group#*:})" ] || continue
    if [ $together = yes ]; then
        run_group "$group" &
    else
        run_group "$group"
    fi
done
wait

# Summary
total=$(($(date +%s) - run_start))
passed=0
failed=0
failures=""
echo "==== summary"
printf '%-12s %7s  %-26s %7s  %s\n' group wall step time result
for group in "$first" "$@"; do
    name=${group%%[ :]*}
    [ -f "$logs/$name.group" ] || continue
    wall="$(cut -d' ' -f2 "$logs/$name.group") s"
    for step in ${group#*:}; do
        if [ -f "$logs/$step.result" ]; then
            read -r _ _ verdict seconds < "$logs/$step.result"
        else
            verdict=FAIL
            seconds=0
        fi
        printf '%-12s %7s  %-26s %5s s  %s\n' "$name" "$wall" "$step" "$seconds" "$verdict"
        name=""
        wall=""
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $step"
        fi
    done
done
echo "total wall time $total s"
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
