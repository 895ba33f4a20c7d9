# Post-route repair of timing and slew on the routed database

set ::clock_tree_built 1
set stage_input build/flow/balanced.odb
source flow/open.tcl
set report_file build/flow/postroute.txt
set prefix postroute
source flow/routed_edit.tcl
source flow/fanout_report.tcl
set report [open $report_file w]
puts $report "input $stage_input"
close $report

# The five cells that the kit update bans stay out of every repair here too,
# so that the update needs no swap for them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Figures for the report
proc report_figures {title} {
    set report [open $::report_file a]
    puts $report "\n$title"
    puts $report [format "setup WNS %.3f ns, TNS %.2f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $report [format "hold WNS %.3f ns, TNS %.2f ns" [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    set hold_cells [get_cells -quiet hold*]
    set tight 0
    foreach cell $hold_cells {
        set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
        if {[string is double -strict $slack] && $slack < 0.3} {
            incr tight
        }
    }
    puts $report "hold cells [llength $hold_cells], on paths with less than 0.3 ns of setup slack $tight"
    close $report
    report_check_types -max_slew -max_capacitance -violators -max_count 100 >> $::report_file
    report_fanout_violators $::report_file
}

estimate_parasitics -placement
extract $stage_input build/flow/postroute_in
report_figures "before, extracted as at sign-off"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file

# State before the edits
save_state

global_route -start_incremental

# Slow drivers on detoured nets
# Some nets run around an SRAM strip to loads on its far side. Once a repair
# changes such a net it sees only a placement estimate, which misses the
# detour, so it left an o21ai_1 with 2.3 ns of slew in place. Every driver
# whose extracted slew is over 1 ns gets a buf_8 beside it first.
set slow_nets {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 1.0} continue
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    lappend slow_nets [list $net [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]]
}
set index 0
foreach entry $slow_nets {
    lassign $entry net location
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
    incr index
}
set report [open $report_file a]
puts $report "\nbuffers beside drivers over 1 ns of slew: [llength $slow_nets]"
close $report

# Electrical repair of signal nets
repair_design -slew_margin 10 -cap_margin 10

# SRAM input slew
# A few address nets reach u_win_ram0 around its strip, and repair_design
# leaves their slew at the SRAM pins over the macro's limit of 0.6 ns, so
# their driving buffers are upsized. A logic cell that drives such a pin
# gets a buf_8 beside it. The check runs again after the timing repairs,
# which in the fourth layout of the repaired design left a nor2_1 driving
# u_ctx_ram's B_DIN[6] at 0.602 ns after routing.
set ::sram_buffer_index 0
proc repair_sram_input_slew {threshold} {
    set upsized 0
    set inserted 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew < $threshold} continue
        set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver_pin eq ""} continue
        set driver [get_cells -of_objects $driver_pin]
        if {[get_property $driver ref_name] eq "sg13g2_buf_16"} continue
        if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
            replace_cell $driver sg13g2_buf_16
            incr upsized
        } else {
            set location [[sta::sta_to_db_inst $driver] getLocation]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
                -location [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]] \
                -buffer_name eco_sram_buffer_$::sram_buffer_index -net_name eco_sram_net_$::sram_buffer_index
            incr ::sram_buffer_index
            incr inserted
        }
    }
    set report [open $::report_file a]
    puts $report "\nSRAM inputs over $threshold ns: $upsized driving buffers made buf_16, $inserted buf_8 beside logic drivers"
    close $report
}
repair_sram_input_slew 0.55

# Clock drivers of slow register clock pins
# A few leaf nets of the tree run long, and their register clock pins broke
# the 150 ps slew limit at the typical corner. Their buffers are replaced
# by the strongest one where the slow corner shows more than 150 ps.
set clock_drivers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0.15} continue
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver_pin eq ""} continue
    set driver [get_cells -of_objects $driver_pin]
    if {[string match sg13g2_buf_* [get_property $driver ref_name]] && [get_full_name $driver] ni $clock_drivers} {
        lappend clock_drivers [get_full_name $driver]
        replace_cell $driver sg13g2_buf_16
    }
}
set report [open $report_file a]
puts $report "\nclock buffers replaced by buf_16 for register clock pins over 150 ps: [llength $clock_drivers]"
close $report

# Hold buffers on failing setup paths
# The route stage repaired hold with setup violations allowed, so some delay
# gates sit on paths that now miss setup. A gate is taken out where its path
# keeps more hold slack than the gate's own delay at the fast corner.
set hold_buffers {}
foreach cell [get_cells -filter "ref_name == sg13g2_dlygate4sd3_1" *] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup_slack [get_property $output slack_max]
    set hold_slack [get_property $output slack_min]
    if {[string is double -strict $setup_slack] && [string is double -strict $hold_slack]
        && $setup_slack < 0 && $hold_slack > 0.6} {
        lappend hold_buffers [get_full_name $cell]
    }
}
set report [open $report_file a]
puts $report "\nhold gates removed from failing setup paths: [llength $hold_buffers]"
close $report
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
}

# Setup on every failing endpoint, then hold without losing setup
# Sizing, pin swaps and cloning only, as in the route stage: with buffering
# allowed, the first build of the repaired design strung up to 45 buf_1
# rebuffer cells in a row on single paths (4.3 ns on a path with 3.5 ns of
# slack without them) and ended 0.93 ns short at sign-off.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffering
set added_rebuffers 0
foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && ![dict exists $::old_cells [$inst getName]]} {
        incr added_rebuffers
    }
}
set report [open $report_file a]
puts $report "\nrebuffer cells added by this stage: $added_rebuffers"
close $report
set_dont_touch [port_nets]
repair_timing -hold -hold_margin 0.05
unset_dont_touch [port_nets]

# Power recovery on paths with setup margin (flow/downsize.tcl)
# The list of downsized cells goes to build/flow/downsized.txt, which the
# downsize_check stage times on the updated kit before the database is
# finished.
source flow/downsize.tcl
set downsize_floor 0.60
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set downsized [downsize_cells $downsize_floor]
set listing [open build/flow/downsized.txt w]
puts $listing "# cell, master before, master after: flow/postroute.tcl, floor $downsize_floor ns of setup slack at the slow corner"
set area_saved 0.0
set cells_downsized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    # A cell may have gone down more than one size, one in each band
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        puts $listing "$name [dict get $before $name] [[$inst getMaster] getName]"
        incr cells_downsized
        set old_master [[ord::get_db] findMaster [dict get $before $name]]
        set area_saved [expr {$area_saved + ([$old_master getWidth] * [$old_master getHeight]
            - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]) / double($dbu * $dbu)}]
    }
}
close $listing
set report [open $report_file a]
puts $report [format "\ncells made smaller above the %.2f ns floor: %d steps of one drive strength on %d cells, %.0f um2 less cell area" \
    $downsize_floor $downsized $cells_downsized $area_saved]
close $report
report_figures "after downsizing, extracted parasitics with placement estimates on changed nets"
repair_sram_input_slew 0.50

set violations [legalize_and_route 2]

write_db build/flow/postroute.odb

# Timing on extracted parasitics
extract build/flow/postroute.odb build/flow/postroute
report_figures "after, extracted as at sign-off"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file
puts [exec cat $report_file]

if {$violations > 0} {
    puts "detailed route ends with $violations violations"
    exit 1
}
