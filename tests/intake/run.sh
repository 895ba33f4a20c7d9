#!/bin/sh
# Unit test of intake and issue (Verilator); extra arguments go to the simulation
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${INTAKE_BUILD:-$root/build/intake/tb}
interval=${ISSUE_INTERVAL:-2}
sram=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -DFUNCTIONAL -GISSUE_INTERVAL="$interval" ${POOL_ENTRIES:+-GPOOL_ENTRIES=$POOL_ENTRIES} --top-module intake_tb -Mdir "$out/obj_$interval" \
    "$root/rtl/dcr_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram_2p_512x32.sv" \
    "$root/rtl/intake.sv" "$root/rtl/issue.sv" \
    "$root/tests/intake/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/tests/intake/intake_tb.sv" > "$out/build_$interval.log" 2>&1 || { tail -n 30 "$out/build_$interval.log"; echo "FAIL intake unit test: build"; exit 1; }

"$out/obj_$interval/Vintake_tb" "$@" | tee "$out/run_$interval.log"
grep -q "^PASS intake unit test" "$out/run_$interval.log"
