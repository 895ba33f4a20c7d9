#!/bin/sh
# Model checks of the reorder protocol and the intake pipelines (make model)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL rumur not installed (apt package rumur)"; exit 1; }
command -v gcc >/dev/null || { echo "FAIL gcc not installed"; exit 1; }

# The pipeline model takes the state write stage from the package
state_write=$(sed -n 's/.*localparam int STATE_WRITE *= *\([0-9]*\);.*/\1/p' "$root/rtl/dcr_pkg.sv")
[ -n "$state_write" ] || { echo "FAIL STATE_WRITE not found in rtl/dcr_pkg.sv"; exit 1; }

status=0

check() {
    name=$1
    source=$2
    shift 2
    sed -e "" "$@" "$source" > "$out/$name.m"
    rumur --threads $threads --output "$out/$name.c" "$out/$name.m"
    gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
    start=$(date +%s)
    if timeout $limit "$out/$name" > "$out/$name.log" 2>&1; then
        result=PASS
    else
        result=FAIL
        status=1
    fi
    seconds=$(( $(date +%s) - start ))
    grep -q "No error found" "$out/$name.log" || { result=FAIL; status=1; }
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
    echo "$result $name states=${states:-none} seconds=$seconds"
    [ $result = PASS ] || grep -v "^[[:space:]]*thread" "$out/$name.log" | grep -E "error|failed|Assertion|Deadlock" | head -n 5
}

# Reorder protocol of one channel
check reorder "$root/model/reorder.m"

# Pipelines at the design's stage numbers, three records and a command
check pipeline "$root/model/pipeline.m" \
    -e "s/^  STATE_WRITE: .*/  STATE_WRITE:   $state_write;/"

# Shorter state pipeline (same three hazard cases), four records and a command
check pipeline_short "$root/model/pipeline.m" \
    -e "s/^  STATE_WRITE: .*/  STATE_WRITE:   10;/" \
    -e "s/^  RECORDS: .*/  RECORDS:  4;/"

# Pool of three entries, so that four records can fill it
check pipeline_pool "$root/model/pipeline.m" \
    -e "s/^  STATE_WRITE: .*/  STATE_WRITE:   10;/" \
    -e "s/^  RECORDS: .*/  RECORDS:  4;/" \
    -e "s/^  COMMANDS: .*/  COMMANDS: 0;/" \
    -e "s/^  POOL: .*/  POOL:     3;/"

# Interval 1, where two records of a channel can be decided in adjacent cycles
check pipeline_interval1 "$root/model/pipeline.m" \
    -e "s/^  ISSUE_INTERVAL: .*/  ISSUE_INTERVAL: 1;/" \
    -e "s/^  STATE_WRITE: .*/  STATE_WRITE:   10;/" \
    -e "s/^  RECORDS: .*/  RECORDS:  4;/" \
    -e "s/^  COMMANDS: .*/  COMMANDS: 0;/" \
    -e "s/^  POOL: .*/  POOL:     3;/"

exit $status
