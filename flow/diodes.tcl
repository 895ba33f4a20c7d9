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

# Drivers of the nets that gained diodes
# The diodes and their wires load each net's driver. One sg13g2_buf_1 drives
# eight of u_win_ram0's mask inputs, and with eight diodes beside them that
# took their slew to 0.835 ns at the slow corner after routing, against the
# SRAM's limit of 0.595 ns. Edits outside the repair commands leave the
# estimates in a state that repair_design refuses (EST-0104), so every net
# is estimated again from placement, and each buffer that drives an SRAM
# input over 0.45 ns is given the next larger size, up to sg13g2_buf_16, in
# up to four rounds. The extraction after routing then holds every net to
# its slew and capacitance limits.
estimate_parasitics -placement
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew < 0.45} continue
        set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver_pin eq ""} continue
        set driver [get_cells -of_objects $driver_pin]
        if {[get_full_name $driver] in $drivers} continue
        lappend drivers [get_full_name $driver]
        set size [lsearch $buffer_sizes [get_property $driver ref_name]]
        if {$size < 0 || $size == [llength $buffer_sizes] - 1} continue
        replace_cell $driver [lindex $buffer_sizes [expr {$size + 1}]]
        incr changed
    }
    incr upsized $changed
    if {$changed == 0} break
}
report_line "buffers driving SRAM inputs over 0.45 ns made larger: $upsized"
report_slack "after the diodes and the larger drivers, placement estimates on every net"

set violations [legalize_and_route 2]
report_macro_diodes

write_db build/flow/diodes.odb

# Timing on extracted parasitics
extract build/flow/diodes.odb build/flow/diodes
report_slack "after, extracted as at sign-off"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file
report_checks -path_delay min -format end -group_path_count 5 >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
report_line "slew violations $slew_violations, capacitance violations $capacitance_violations"
puts [exec cat $report_file]

if {$slew_violations > 0 || $capacitance_violations > 0} {
    puts "the diodes leave slew or capacitance violations"
    exit 1
}

if {$violations > 0} {
    puts "detailed route ends with $violations violations"
    exit 1
}
