#!/bin/bash
# Hand-off views of one final database, one corner and mode a session, and
# their checks
# usage: flow/views.sh STAGE_PREFIX DATABASE VIEWS_DIR RCX_RULES LIB_DIR
set -euo pipefail

prefix=$1
database=$2
views=$3
rules=$4
lib_dir=$5
run=flow/run_stage.sh
openroad="openroad -no_init -no_splash -threads 4 -exit"
mkdir -p "$views/work"

# Parasitics as sign-off extracts them
# The kit's OpenRCX rules, with the via resistances of its layer table
cut_resistance="Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2"
$run ${prefix}views_extract "$views/work/extracted.spef" "$database" "$rules" flow/extract.tcl \
    -- env EXTRACT_DB="$database" EXTRACT_SPEF="$views/work/extracted.spef" EXTRACT_RULES="$rules" \
    EXTRACT_CUT_RESISTANCE="$cut_resistance" $openroad flow/extract.tcl

# Corner SPEF, SDC, abstract and netlist, then the timing model
settings="VIEWS_INPUT=$database VIEWS_DIR=$views LIB_DIR=$lib_dir"
libraries=$(ls "$lib_dir"/sg13g2_stdcell_*.lib)
for corner in slow typ fast; do
    $run ${prefix}views_func_$corner "$views/dcr_bank_func_$corner.sdc" "$database" "$views/work/extracted.spef" \
        flow/views.tcl flow/corner_libraries.tcl constraints/dcr_bank_func.sdc $libraries \
        -- env CORNER=$corner MODE=func $settings $openroad flow/views.tcl
    $run ${prefix}views_shift_$corner "$views/dcr_bank_shift_$corner.sdc" "$database" "$views/dcr_bank_$corner.spef" \
        flow/views.tcl flow/corner_libraries.tcl constraints/dcr_bank_shift.sdc $libraries \
        -- env CORNER=$corner MODE=shift $settings $openroad flow/views.tcl
    $run ${prefix}views_model_$corner "$views/dcr_bank_$corner.lib" "$database" "$views/dcr_bank_$corner.spef" \
        "$views/work/model_$corner.sdc" flow/timing_model.tcl flow/corner_libraries.tcl $libraries \
        -- env CORNER=$corner $settings $openroad flow/timing_model.tcl
done

# Checks
$run ${prefix}views_check "$views/work/view_check.txt" "$database" "$views"/dcr_bank* \
    scripts/check_views.sh scripts/check_view_sdc.tcl scripts/check_view_model.tcl flow/corner_libraries.tcl constraints/dcr_bank_func.sdc \
    -- scripts/check_views.sh "$database" "$views" "$lib_dir"
cat "$views/work/view_check.txt"
