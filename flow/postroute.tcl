# Post-route repair of timing and slew on the routed database

set ::clock_tree_built 1
set stage_input build/flow/route.odb
source flow/open.tcl
set report_file build/flow/postroute.txt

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
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100 >> $::report_file
}

# Pins of every routed net, with the place and type of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Extraction as at sign-off
# The kit's OpenRCX rules with the via resistances of its layer table. Each
# extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads.
# Placement estimates are loaded first, so that nets which the repairs
# change get an estimate in place of the SPEF and not a bare wire load.
set report [open $report_file w]
puts $report "input $stage_input"
close $report
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, through the SPEF's capacitance unit.
proc extract {database spef} {
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef.spef EXTRACT_RULES=$::rcx_rules EXTRACT_CUT_RESISTANCE=$::cut_resistance \
        openroad -no_init -no_splash -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
    set text [read [open $spef.spef]]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "$spef.spef has no capacitance unit of 1 PF"
        }
        set output [open ${spef}_$corner.spef w]
        puts -nonewline $output $scaled
        close $output
        read_spef -corner $corner ${spef}_$corner.spef
    }
}
estimate_parasitics -placement
extract $stage_input build/flow/postroute_in
report_figures "before, extracted as at sign-off"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file

# State before the edits
set old_pins [net_pins]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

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
# their driving buffers are upsized.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0.55} continue
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver_pin eq ""} continue
    set driver [get_cells -of_objects $driver_pin]
    if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
        replace_cell $driver sg13g2_buf_16
    }
}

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
repair_timing -setup -setup_margin 0.2 -repair_tns 100
set_dont_touch [port_nets]
repair_timing -hold -hold_margin 0.05
unset_dont_touch [port_nets]

# Legalize only new and changed cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of nets whose pins changed or moved
set changed 0
dict for {name terms} [net_pins] {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $terms} {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        incr changed
    }
}
set report [open $report_file a]
puts $report "cells added [expr {[llength [$block getInsts]] - [dict size $old_cells]}], cells kept in place [llength $locked], nets rewired $changed"
close $report

global_route -end_incremental -congestion_report_file build/flow/postroute_congestion.rpt

# Detailed route
set route_options [list \
    -output_drc build/flow/postroute_drc.rpt \
    -output_maze build/flow/postroute_maze.log \
    -verbose 1]
detailed_route {*}$route_options

# Antennas on detailed routes
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_options
    incr rounds
}
set violations [detailed_route_num_drvs]
check_antennas -report_file build/flow/postroute_antennas.txt
set report [open $report_file a]
puts $report "detailed route violations: $violations"
puts $report "antenna repair rounds after detailed route: $rounds"
close $report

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
