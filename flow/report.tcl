# Functional timing at the slow corner with 5% derates

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_db build/flow/repaired.odb
read_sdc constraints/dcr_bank_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report build/flow/timing_func_slow.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report

# SRAM read paths, from the macro outputs to the capture registers
set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
report_checks -path_delay max -through $sram_outputs -group_path_count 7 -format end >> $report
report_checks -path_delay max -through $sram_outputs >> $report
report_checks -path_delay max -to $sram_inputs -group_path_count 7 -format end >> $report
puts [exec cat $report]
