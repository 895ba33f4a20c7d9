# Clock arrivals, SRAM clock lead and SRAM slacks at the corner named by CORNER
# Only that corner is loaded, because with several in one session the clock
# latencies of the corners mix.

set corner $::env(CORNER)
set database build/flow/route.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Libraries of the one corner
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib

set ::clock_tree_built 1
read_db $database
read_sdc constraints/dcr_bank_flow.sdc
source $platform_dir/setRC.tcl

# Parasitics
# Extracted once detailed routing is done, else estimated from placement.
if {[design_is_routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report_file build/flow/clock_$corner.txt
set report [open $report_file w]
puts $report "database $database, corner $corner, parasitics $parasitics"

# Register arrivals by clock
foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
        lappend times [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
    set mean [mean_clock_arrival $clock]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $report [format "%-8s registers %5d  mean %.3f  earliest %.3f  latest %.3f  spread %.3f ns" \
        $clock [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
    if {$clock eq "clk"} {
        set register_mean $mean
    }
}

# SRAM clock pins against the register mean
set srams [get_cells -filter "ref_name == $sram_master" *]
set leads {}
foreach sram $srams {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -of_objects $sram -filter "lib_pin_name == $name"]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set arrival [expr {[lindex [dict values [dict get $arrivals clk]] 0] * 1e9}]
        set lead [expr {$register_mean - $arrival}]
        lappend leads $lead
        puts $report [format "%-40s arrival %.3f ns, lead %.3f ns" [get_full_name $pin] $arrival $lead]
    }
}
puts $report [format "sram clock lead  least %.3f  mean %.3f  most %.3f ns" \
    [tcl::mathfunc::min {*}$leads] \
    [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
    [tcl::mathfunc::max {*}$leads]]

# SRAM slacks
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set read_path [lindex [find_timing_paths -path_delay max -through $sram_outputs -sort_by_slack -group_path_count 1] 0]
set input_setup [lindex [find_timing_paths -path_delay max -to $sram_inputs -sort_by_slack -group_path_count 1] 0]
set input_hold [lindex [find_timing_paths -path_delay min -to $sram_inputs -sort_by_slack -group_path_count 1] 0]
puts $report [format "sram read setup slack   %.3f ns" [get_property $read_path slack]]
puts $report [format "sram input setup slack  %.3f ns" [get_property $input_setup slack]]
puts $report [format "sram input hold slack   %.3f ns" [get_property $input_hold slack]]
close $report

report_clock_skew >> $report_file
report_checks -path_delay max -through $sram_outputs >> $report_file
report_checks -path_delay min -to $sram_inputs >> $report_file
puts [exec cat $report_file]
