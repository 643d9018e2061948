#!/bin/sh
# ----------------------------------------------------------------------------
# bench_runs.sh : run the bench once for each line of plusargs
# ----------------------------------------------------------------------------

set -u

log_dir=$1
period=$2
shift 2

mkdir -p "$log_dir"
failed=0
count=0

while IFS= read -r run; do
    [ -n "$run" ] || continue
    count=$((count + 1))
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$log_dir/$name.log"

    # The period comes last, after the run's own plusargs.
    start=$(date +%s)
    # shellcheck disable=SC2086
    "$@" $run "$period" < /dev/null > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    # The simulator's own closing lines begin with '- ' and are skipped.
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-24s pass  %4d s\n' "$name" "$seconds"
    else
        printf '%-24s FAIL  %4d s  %s\n' "$name" "$seconds" "$log"
        failed=$((failed + 1))
    fi
done

echo "$((count - failed)) of $count runs passed"
[ $failed -eq 0 ]
