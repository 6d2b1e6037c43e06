#!/bin/bash
# ============================================================================
# stage.sh
# Runs a flow stage when the content of its inputs changed
# ============================================================================

# stage.sh NAME OUTPUT INPUT... -- COMMAND...
# The stamp holds a hash of the inputs' names and contents and of the
# command, so a fresh checkout with old file dates reruns nothing.

set -o pipefail
stage=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

flow=build/flow
mkdir -p $flow/logs
stamp=$flow/$stage.stamp
log=$flow/logs/$stage.log

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "$stage: input $input is missing" >&2
        exit 1
    fi
done

wanted=$( { for input in "${inputs[@]}"; do
                echo "$input"
                sha256sum < "$input"
            done
            echo "$*"; } | sha256sum | cut -c1-64 )

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$wanted" ]; then
    echo "$stage: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$stage: running, log in $log"
started=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 40 "$log" >&2
    echo "$stage: failed after $(( $(date +%s) - started )) s" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$stage: $output was not written" >&2
    exit 1
fi
echo "$stage: done in $(( $(date +%s) - started )) s"
echo "$wanted" > "$stamp"
