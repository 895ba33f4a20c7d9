#!/bin/bash
# View checks of one final database
# Each corner's SDC of each mode is read in a fresh OpenSTA session with the
# view netlist, the corner's SPEF and the cell libraries. The slow and fast
# Liberty models are timed in a wrapper with the view SDC, port by port,
# against the database with the sign-off constraints.
# usage: scripts/check_views.sh DATABASE VIEWS_DIR LIB_DIR
set -uo pipefail

database=$1
views=$2
lib_dir=$3
work=$views/work
mkdir -p "$work"
rm -f "$work/view_check.txt"
failed=0
summary=()

for corner in slow typ fast; do
    for mode in func shift; do
        sdc=$views/dcr_bank_${mode}_$corner.sdc
        log=$work/check_sdc_${mode}_$corner.log
        if [ ! -f "$sdc" ]; then
            summary+=("FAIL $sdc is missing")
            failed=1
            continue
        fi
        env CORNER=$corner VIEWS_DIR="$views" LIB_DIR="$lib_dir" SDC="$sdc" \
            sta -no_init -no_splash -exit scripts/check_view_sdc.tcl > "$log" 2>&1
        status=$?

        # OpenSTA only warns about a name that matches nothing
        if grep -E -i 'warning|error' "$log"; then
            status=1
        fi
        if [ $status -ne 0 ] || ! grep -q "^PASS $sdc\$" "$log"; then
            tail -n 20 "$log"
            summary+=("FAIL $sdc")
            failed=1
            continue
        fi
        summary+=("PASS $sdc")
    done
done

for corner in slow fast; do
    log=$work/check_model_$corner.log
    env ROLE=flat CORNER=$corner VIEWS_INPUT="$database" VIEWS_DIR="$views" LIB_DIR="$lib_dir" \
        openroad -no_init -no_splash -threads 4 -exit scripts/check_view_model.tcl > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        env ROLE=model CORNER=$corner VIEWS_DIR="$views" LIB_DIR="$lib_dir" \
            sta -no_init -no_splash -exit scripts/check_view_model.tcl >> "$log" 2>&1
        status=$?
    fi
    if grep -E -i 'warning|error' "$log"; then
        status=1
    fi
    model=$views/dcr_bank_$corner.lib
    if [ $status -ne 0 ] || ! grep -q "^PASS $model\$" "$log"; then
        tail -n 20 "$log"
        summary+=("FAIL $model")
        failed=1
        continue
    fi
    summary+=("PASS $model, worst $(sort -g -k6 "$work/model_check_$corner.txt" | tail -n 1)")
done

printf '%s\n' "${summary[@]}"
if [ $failed -eq 0 ]; then
    printf '%s\n' "${summary[@]}" > "$work/view_check.txt"
fi
exit $failed
