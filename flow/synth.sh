#!/bin/bash
# Synthesis in OpenROAD-flow-scripts, then the netlist and its cell counts
# usage: flow/synth.sh ISSUE_INTERVAL THREADS OUTPUT_DIR [WORK_DIR]
# RTL_DIR, an absolute path, replaces rtl/ (flow/config.mk)
set -euo pipefail

interval=$1
threads=$2
output=$3
work=$PWD/${4:-build/flow/orfs}
results=$work/results/ihp-sg13g2/dcr_bank/interval$interval
# ORFS runs one recipe at a time: under 'make -j2 signoff' its make took a
# job slot from ours and ran two Yosys steps at once, which wrote the same
# memory report and left it unreadable (JSONDecodeError in mem_dump.py).
orfs=(env -u MAKEFLAGS -u MFLAGS make -j1 -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work"
      FLOW_VARIANT="interval$interval" ISSUE_INTERVAL="$interval" NUM_CORES="$threads")

# ORFS decides by dates, so its synthesis is cleared first
"${orfs[@]}" clean_synth
"${orfs[@]}" synth

mkdir -p "$output"
cp "$results/1_2_yosys.v" "$output/dcr_bank.v"
cp "$results/1_synth.odb" "$output/dcr_bank.odb"
"$PYTHON_EXE" scripts/cell_counts.py "$output/dcr_bank.v" | tee "$output/cells.txt"
