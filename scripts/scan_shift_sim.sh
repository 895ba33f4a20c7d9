#!/usr/bin/env bash
# Scan shift simulation of the final netlist in Icarus, every chain
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final/dcr_bank.v}
database=${2:-build/flow/final/dcr_bank.odb}
work=${3:-build/backend/scan_shift_sim}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $work

# Chain lengths from the database
DATABASE=$database CHAINS=$work/chains.txt openroad -no_init -exit scripts/scan_shift_sim.tcl | tee $work/chains.log

# Cell models from Liberty, with flops that update after every clock edge
# has reached its registers, so that the clock tree's buffers cause no race
yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

iverilog -g2012 -DFUNCTIONAL -s scan_shift_sim -o $work/sim \
    scripts/scan_shift_sim.sv scripts/clock_gate_model.v $work/cells.v \
    $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $netlist
vvp -n $work/sim $(cat $work/chains.txt) | tee $work/sim.log
grep -qx "SCAN SHIFT PASS" $work/sim.log
