#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh : stage stamp from the content of its inputs
# ----------------------------------------------------------------------------

set -eu

stamp=$1
settings=$2
shift 2

digest=$(
    {
        printf '%s\n' "$settings"
        for file in "$@"; do
            printf '%s\n' "$file"
            cat "$file"
        done
    } | sha256sum | cut -d' ' -f1
)

# Rewrite only on a change, so that the stamp's date moves with the content
# and not with a checkout or a touch.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$stamp"
fi
