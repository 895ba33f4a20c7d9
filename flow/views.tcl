# Hand-off views of the final database for one corner: Liberty, SPEF, and at
# the slow corner also LEF, netlist and SDC

set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# The frozen database on the installed kit, or the ECO's on the updated one
set database build/flow/final/dcr_bank.odb
set views build/flow/views
set lib_dir $platform_dir/lib
set rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(VIEWS_INPUT)]} {
    set database $::env(VIEWS_INPUT)
    set views $::env(VIEWS_DIR)
    set lib_dir $::env(KIT_DIR)/lib
    set rules $::env(KIT_DIR)/rcx_patterns.rules
}

# One corner a session
# With several corners loaded, the timing model of the fast corner takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
array set cell_lib {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}
read_liberty $lib_dir/$cell_lib($corner).lib
read_liberty $sram_dir/lib/${sram_master}_$sram_lib($corner).lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/dcr_bank_func.sdc

# Parasitics
# The platform's extraction rules are nominal only, so every corner's SPEF
# has the same wires. Sign-off extracts its own, with the capacitance
# scaled for the slow and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -cc_model 12 \
    -context_depth 5 -coupling_threshold 0.1
file mkdir $views
write_spef $views/dcr_bank_$corner.spef
write_timing_model -library_name dcr_bank_$corner $views/dcr_bank_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dcr_bank.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/dcr_bank.v
    file copy -force constraints/dcr_bank_func.sdc $views/dcr_bank_func.sdc
    file copy -force constraints/dcr_bank_shift.sdc $views/dcr_bank_shift.sdc
}
