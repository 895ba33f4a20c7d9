# Clock delays for the last setup misses on the routed database
#
# After the post-route repair the fifth layout still missed setup by up to
# 0.26 ns on 30 endpoints (the prediction's sums, the innovation's gap
# deviation, pool entries and rec_ready), where sizing had run out of moves.
# Every one of those capture registers had at least 0.5 ns of setup slack at
# its own outputs and 0.27 ns of hold slack at its D pin, so each gets a
# later clock instead, as in the kit-update ECO's repair stage, in up to
# three rounds (flow/late_repair.tcl). The delays are timed on placement
# estimates of the new nets within the stage, so the target keeps 0.1 ns of
# setup slack in hand. Paths that still miss it get buffers after their weak
# drivers, and then sizing.

set ::clock_tree_built 1
set stage_input build/flow/postroute.odb
source flow/open.tcl
set report_file build/flow/skew.txt
set prefix skew
source flow/routed_edit.tcl
source flow/late_repair.tcl
set report [open $report_file w]
puts $report "input $stage_input"
close $report

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc report_line {line} {
    set report [open $::report_file a]
    puts $report $line
    close $report
}

proc report_slack {title} {
    report_line [format "\n%s\nsetup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $title \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

estimate_parasitics -placement
extract $stage_input build/flow/skew_in
report_slack "before, extracted as at sign-off"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file

save_state
global_route -start_incremental

# Clock delays, up to three rounds
set skew_target 0.10
set delays [delay_capture_clocks $skew_target 3 clk_skew]
report_slack "after $delays clock delay buffers, placement estimates on the new nets"

set weak [buffer_weak_drivers $skew_target skew_weak]
report_slack "after $weak buffers on weak drivers"

# Sizing on the endpoints left
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_slack "after sizing"

# Hold, only where the delays broke it
if {[sta::worst_slack_cmd min] < 0} {
    set_dont_touch [port_nets]
    repair_timing -hold -hold_margin 0.05
    unset_dont_touch [port_nets]
    report_slack "after hold repair"
}

set violations [legalize_and_route 2]

write_db build/flow/skewed.odb

# Timing on extracted parasitics
extract build/flow/skewed.odb build/flow/skew
report_slack "after, extracted as at sign-off"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file
report_checks -path_delay min -format end -group_path_count 5 >> $report_file
puts [exec cat $report_file]

if {$violations > 0} {
    puts "detailed route ends with $violations violations"
    exit 1
}
