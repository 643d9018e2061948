#!/bin/sh
# ----------------------------------------------------------------------------
# lockstep_run.sh : one lockstep bench run, its summary and verdict
# ----------------------------------------------------------------------------

# Arguments: log file, run name, expected verdict (pass or fail), then the
# command and its plusargs. A run that is expected to fail passes only when
# the bench itself reports BENCH FAIL, so that a build or run error is never
# taken for a caught fault.

set -u

log=$1
name=$2
expect=$3
shift 3

start=$(date +%s.%N)
"$@" < /dev/null > "$log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')

# The simulator's own closing lines begin with '- ' and are skipped.
last=$(grep -v '^- ' "$log" | tail -n 1)

printf '%-22s %6s s  %s\n' "$name" "$seconds" "$last"
sed -n '/^SUMMARY/,/^BENCH/p' "$log" | grep '^  ' | sed 's/^/    /'

case $expect in
    pass)
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
            exit 0
        fi
        echo "    FAIL  see $log"
        exit 1
        ;;
    fail)
        case $last in
            "BENCH FAIL"*) exit 0 ;;
        esac
        echo "    FAIL  the bench did not report BENCH FAIL, see $log"
        exit 1
        ;;
esac

echo "lockstep_run.sh: expected verdict must be pass or fail"
exit 2
