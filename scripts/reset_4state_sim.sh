#!/usr/bin/env bash
# Four-state reset simulation of the final netlist in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final/dcr_bank.v}
work=${2:-build/backend/reset_4state_sim}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $work

# Cell models from Liberty, with flops that update after every clock edge
# has reached its registers, so that the clock tree's buffers cause no race
yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

iverilog -g2012 -DFUNCTIONAL -s reset_4state_sim -o $work/sim \
    scripts/reset_4state_sim.sv scripts/clock_gate_model.v $work/cells.v \
    $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $netlist
vvp -n $work/sim | tee $work/sim.log
grep -qx "RESET 4STATE PASS" $work/sim.log
