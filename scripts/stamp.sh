#!/usr/bin/env bash
# stamp.sh STAMP FILES..
# Rewrites STAMP only when the contents of the files change, so that make
# reruns a stage on a real edit and not on a new date.
set -euo pipefail
stamp=$1
shift
sum=$(sha256sum -- "$@" | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
