# Antenna diodes at the SRAMs' edges, on the routed database
#
# Each SRAM input and each gate that an SRAM output drives gets an
# sg13g2_antennanp beside it (flow/macro_diodes.tcl). The diodes go into
# free sites with every other cell locked, and only their nets are routed
# again, so the stage leaves the clock-delay stage's timing but for the
# diodes' load.

set ::clock_tree_built 1
set stage_input build/flow/skewed.odb
source flow/open.tcl
set report_file build/flow/diodes.txt
set prefix diodes
source flow/routed_edit.tcl
source flow/macro_diodes.tcl
set report [open $report_file w]
puts $report "input $stage_input"
close $report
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
extract $stage_input build/flow/diodes_in
report_slack "before, extracted as at sign-off"

save_state
global_route -start_incremental
add_macro_diodes macro_diode
set violations [legalize_and_route 2]
report_macro_diodes

write_db build/flow/diodes.odb

# Timing on extracted parasitics
extract build/flow/diodes.odb build/flow/diodes
report_slack "after, extracted as at sign-off"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file
report_checks -path_delay min -format end -group_path_count 5 >> $report_file
puts [exec cat $report_file]

if {$violations > 0} {
    puts "detailed route ends with $violations violations"
    exit 1
}
