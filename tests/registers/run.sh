#!/bin/bash
# Unit tests of axi_regs and freq_output under Icarus, then the same tests against
# broken copies of the RTL, each of which must fail
set -u
cd "$(dirname "$0")/../.."
work=build/registers/unit
mkdir -p "$work"

common=(rtl/dcr_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv tests/registers/sg13g2_slgcp_1.v)

# run_test NAME TOP RTL BENCH...
run_test() {
    local name=$1
    local top=$2
    local rtl=$3
    shift 3
    rm -f "$work/$name.log"
    iverilog -g2012 -o "$work/$name.vvp" -s "$top" "${common[@]}" "$rtl" "$@" 2> "$work/$name.compile.log" || return 2
    timeout 300 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    grep -q "^$top_name: [0-9]* passed, 0 failed$" "$work/$name.log"
}

axi_bench=(tests/registers/core_responder.sv tests/registers/axi_regs_tb.sv)
freq_bench=(tests/registers/freq_output_tb.sv)

status=0
top_name=axi_regs
if run_test axi_regs axi_regs_tb rtl/axi_regs.sv "${axi_bench[@]}"; then
    grep "^PASS\|^FAIL\|passed" "$work/axi_regs.log"
else
    cat "$work/axi_regs.compile.log" "$work/axi_regs.log" 2> /dev/null
    status=1
fi
top_name=freq_output
if run_test freq_output freq_output_tb rtl/freq_output.sv "${freq_bench[@]}"; then
    grep "passed" "$work/freq_output.log"
else
    cat "$work/freq_output.compile.log" "$work/freq_output.log" 2> /dev/null
    status=1
fi

# Each mutant breaks one rule that a test must catch
mutants=(
    "axi_regs|no_busy_wait|s/end else if (!chan_busy \&\& !chan_ack) begin/end else if (1'b1) begin/"
    "axi_regs|read_first|s/read_waiting \&\& !write_waiting/read_waiting/"
    "axi_regs|no_strobe|s/= strobe\[lane\] ? data\[8\*lane +: 8\] : old_value\[8\*lane +: 8\];/= data[8*lane +: 8];/"
    "axi_regs|offset_five|s/word\[2:0\] < 3'd5/word[2:0] < 3'd6/"
    "axi_regs|no_abort|s/assign channel_abort  = engine != ENGINE_IDLE \&\& !core_ready;/assign channel_abort  = 1'b0;/"
    "freq_output|no_hold|s/.enable      (out_valid | !rst_n),/.enable      (1'b1),/"
)
caught=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r unit name script <<< "$entry"
    sed "$script" "rtl/$unit.sv" > "$work/${unit}_$name.sv"
    if cmp -s "rtl/$unit.sv" "$work/${unit}_$name.sv"; then
        echo "mutant $unit $name did not apply"
        status=1
        continue
    fi
    top_name=$unit
    if [ "$unit" = axi_regs ]; then
        run_test "mutant_$name" axi_regs_tb "$work/${unit}_$name.sv" "${axi_bench[@]}"
    else
        run_test "mutant_$name" freq_output_tb "$work/${unit}_$name.sv" "${freq_bench[@]}"
    fi
    result=$?
    if [ $result -eq 0 ]; then
        echo "mutant $unit $name survived"
        status=1
    elif [ $result -eq 2 ]; then
        echo "mutant $unit $name does not compile"
        status=1
    else
        echo "mutant $unit $name caught"
        caught=$((caught + 1))
    fi
done
echo "mutants: $caught of ${#mutants[@]} caught"
exit $status
