#!/bin/bash
# Run one flow stage unless the content of its inputs is unchanged
# usage: flow/run_stage.sh STAGE OUTPUT INPUT... -- COMMAND...
set -euo pipefail

stage=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

mkdir -p build/flow/logs
log=build/flow/logs/$stage.log
stamp=build/flow/$stage.sha256

# Dates don't count: the stamp is a hash of the command and the inputs
hash=$( { echo "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1 )
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$stage: inputs unchanged, $output kept"
    exit 0
fi
rm -f "$stamp"

echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 40 "$log"
    echo "$stage: failed"
    exit 1
fi
end=$(date +%s)

# A constraint that matches nothing is an error, though the tools only warn.
# SPEF nets that are not found (STA-1650) are left out, because the ECO reads
# the frozen database's parasitics back after its cell replacement has removed
# some of the nets.
if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects|matches no)' "$log" | grep -v 'STA-1650'; then
    echo "$stage: a constraint matches nothing"
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$stage: $output was not written"
    exit 1
fi

echo "$stage $((end - start)) s" > "build/flow/logs/$stage.time"
echo "$hash" > "$stamp"
echo "$stage: done in $((end - start)) s"
