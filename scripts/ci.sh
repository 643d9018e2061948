#!/bin/sh
# ----------------------------------------------------------------------------
# ci.sh : run the integration steps and count them
# ----------------------------------------------------------------------------

set -u

passed=0
failed=0
failures=""

for step in "$@"; do
    echo "==== $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $step"
    fi
    echo "==== $step: $(($(date +%s) - start)) s"
done

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
