# Kit-update ECO on the frozen routed database

set ::clock_tree_built 1
set input build/flow/final/dcr_bank.odb
set eco_dir build/eco
set kit_dir build/kit
set changes_file eco/changed_instances.txt
foreach {name variable} {ECO_INPUT input ECO_DIR eco_dir KIT_DIR kit_dir ECO_CHANGES changes_file} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
file mkdir $eco_dir
set report_file $eco_dir/eco.txt

# Libraries of the updated kit, with the SRAM views of the installed one
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

read_db $input
read_sdc constraints/dcr_bank_flow.sdc
source $kit_dir/setRC.tcl

# Capacitance spread of the corners
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so the estimates here do the same.
set rc_text [read [open $kit_dir/setRC.tcl]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {line layer resistance capacitance} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} [regexp -all -inline {set_wire_rc -(\w+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banned_cells {sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $banned_cells]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Figures for the report
proc report_figures {title} {
    set report [open $::report_file a]
    puts $report "\n$title"
    puts $report [format "setup WNS %.3f ns, TNS %.2f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $report [format "hold WNS %.3f ns, TNS %.2f ns" [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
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

# Extraction as at sign-off, with the updated kit's rules
# The rules with the via resistances of the kit's layer table. Each
# extraction runs in a session of its own, because it rewrites the wires of
# the database that it reads in a form that the detailed router misreads.
# Sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, through the SPEF's capacitance unit. Placement estimates are
# loaded first, so that nets which the ECO changes get an estimate in place
# of the SPEF.
set rcx_rules $kit_dir/rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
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
remove_fillers
estimate_parasitics -placement
extract $input $eco_dir/frozen

set report [open $report_file w]
puts $report "input $input, kit $kit_dir"
close $report
report_figures "before, updated kit"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file

# State before the edits
set old_pins [net_pins]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

global_route -start_incremental

# Banned cells
# Each is rebuilt from allowed cells on its own place, and detailed placement
# finds the new cells room nearby. A four-input NOR becomes an OR2 of the two
# inputs with the most setup slack into a NOR3 with the other two. A
# four-input multiplexer becomes a tree of three two-input ones. The two
# shorter delay gates become the longest, which only adds hold margin.
proc add_cell {master name location} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc input_slack {inst pin} {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}

set replaced [dict create]
set touched_nets [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned_cells} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    switch -glob $master {
        sg13g2_nor4_* {
            set inputs [lsort -real -decreasing -index 1 [lmap pin {A B C D} { list $pin [input_slack $inst $pin] }]]
            set size [string index $master end]
            odb::dbInst_destroy $inst
            set middle [odb::dbNet_create $block ${name}_eco_or_net]
            set or [add_cell sg13g2_or2_1 ${name}_eco_or $location]
            set nor [add_cell sg13g2_nor3_$size ${name}_eco_nor $location]
            connect $or A [dict get $nets [lindex $inputs 0 0]]
            connect $or B [dict get $nets [lindex $inputs 1 0]]
            connect $or X $middle
            connect $nor A $middle
            connect $nor B [dict get $nets [lindex $inputs 2 0]]
            connect $nor C [dict get $nets [lindex $inputs 3 0]]
            connect $nor Y [dict get $nets Y]
        }
        sg13g2_mux4_1 {
            odb::dbInst_destroy $inst
            set low [odb::dbNet_create $block ${name}_eco_low_net]
            set high [odb::dbNet_create $block ${name}_eco_high_net]
            set first [add_cell sg13g2_mux2_1 ${name}_eco_low $location]
            set second [add_cell sg13g2_mux2_1 ${name}_eco_high $location]
            set last [add_cell sg13g2_mux2_1 ${name}_eco_out $location]
            foreach {cell a0 a1 select output} [list $first A0 A1 S0 $low $second A2 A3 S0 $high] {
                connect $cell A0 [dict get $nets $a0]
                connect $cell A1 [dict get $nets $a1]
                connect $cell S [dict get $nets $select]
                connect $cell X $output
            }
            connect $last A0 $low
            connect $last A1 $high
            connect $last S [dict get $nets S1]
            connect $last X [dict get $nets X]
        }
        sg13g2_dlygate4sd* {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        }
    }
    dict for {pin net} $nets {
        dict set touched_nets [$net getId] $net
    }
    dict incr replaced $master
}
set report [open $report_file a]
puts $report "\nbanned cells replaced: [expr {[dict size $replaced] ? $replaced : 0}]"
close $report

# Parasitics again
# Edits made outside the repair commands leave the estimates in a state that
# the next repair refuses (EST-0104), so every net is estimated again. The
# nets of the replaced cells lose their wires and keep those estimates, and
# the others take their extracted parasitics back from the SPEF.
dict for {id net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
estimate_parasitics -placement
foreach corner {slow fast} {
    set input_spef [open $eco_dir/frozen_$corner.spef]
    set output_spef [open $eco_dir/replaced_$corner.spef w]
    set skip 0
    while {[gets $input_spef line] >= 0} {
        if {[regexp {^\*D_NET \*(\d+) } $line -> id]} {
            set skip [dict exists $touched_nets $id]
        }
        if {!$skip} {
            puts $output_spef $line
        } elseif {$line eq "*END"} {
            set skip 0
        }
    }
    close $input_spef
    close $output_spef
    read_spef -corner $corner $eco_dir/replaced_$corner.spef
}

# Slow drivers on detoured nets
# Some nets run around an SRAM strip to loads on its far side. Once a repair
# changes such a net it sees only a placement estimate, which misses the
# detour, so every driver whose extracted slew is over 1 ns gets a buf_8
# beside it first.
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
puts $report "buffers beside drivers over 1 ns of slew: [llength $slow_nets]"
close $report

# Electrical repair of signal nets
repair_design -slew_margin 10 -cap_margin 10

# SRAM input slew
# Address nets that reach u_win_ram0 around its strip can exceed the macro's
# 0.6 ns input slew limit, so their driving buffers are upsized.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0.55} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
        replace_cell $driver sg13g2_buf_16
    }
}

# Clock drivers of slow register clock pins
# The higher wire capacitance slows the long leaf nets of the tree, so
# every buffer that drives a register clock pin with more than 150 ps at the
# slow corner becomes a buf_16, as in the frozen design's post-route repair.
set clock_drivers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0.15} continue
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver_pin eq ""} continue
    set driver [get_cells -of_objects $driver_pin]
    if {[string match sg13g2_buf_* [get_property $driver ref_name]] && [get_property $driver ref_name] ne "sg13g2_buf_16"
        && [get_full_name $driver] ni $clock_drivers} {
        lappend clock_drivers [get_full_name $driver]
        replace_cell $driver sg13g2_buf_16
    }
}
set report [open $report_file a]
puts $report "clock buffers replaced by buf_16 for register clock pins over 150 ps: [llength $clock_drivers]"
close $report

# Setup on every failing endpoint, then hold without losing setup
# Buffer removal is skipped. On the routed database the router's merged route
# of an unbuffered net misses a pin and repair stops (GRT-0703). Buffering is
# skipped too. With it the repair reached +0.097 ns on placement estimates,
# and the routed result gave -1.096 ns on the prediction's term11 paths. Hold cells
# stay off the nets between the ports and their port buffers, where they
# lengthen the pin wire past the antenna ratio.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering
set port_nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "SIGNAL" && [llength [$db_net getBTerms]] > 0} {
        lappend port_nets $net
    }
}
set_dont_touch $port_nets
repair_timing -hold -hold_margin 0.05
unset_dont_touch $port_nets
report_figures "after repair, placement estimates on changed nets"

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
puts $report "cells kept in place [llength $locked], nets rewired [expr {$changed + [dict size $touched_nets]}]"
close $report

global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# Detailed route
set route_options [list \
    -output_drc $eco_dir/route_drc.rpt \
    -output_maze $eco_dir/route_maze.log \
    -verbose 1]
detailed_route {*}$route_options

# Antennas on detailed routes
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_options
    incr rounds
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $eco_dir/antennas.txt
set report [open $report_file a]
puts $report "detailed route violations: $violations"
puts $report "antenna repair rounds after detailed route: $rounds"
close $report

write_db $eco_dir/route_eco.odb

# Changed instances
# Counted as sign-off counts them. A cell changes when it is added, removed
# or given another master under its name. Fill and antenna diodes (no output,
# at most one input) are physical cells and don't count. Placed cells are
# those in rows with a signal pin, diodes included.
proc signal_pins {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    return [list $inputs $outputs]
}

proc counted {master_name} {
    lassign [signal_pins [[ord::get_db] findMaster $master_name]] inputs outputs
    return [expr {$outputs > 0 || $inputs > 1}]
}

set new_cells [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set new_cells [$inst getName] [$master getName]
    lassign [signal_pins $master] inputs outputs
    if {[string match CORE* [$master getType]] && $inputs + $outputs > 0} {
        incr placed_cells
    }
}
set rows {}
set added 0
set removed 0
set resized 0
set diodes 0
dict for {name old} $old_cells {
    set old_master [lindex $old end]
    if {![counted $old_master]} continue
    if {![dict exists $new_cells $name]} {
        lappend rows [list removed $name $old_master -]
        incr removed
    } elseif {[dict get $new_cells $name] ne $old_master} {
        lappend rows [list resized $name $old_master [dict get $new_cells $name]]
        incr resized
    }
}
dict for {name new_master} $new_cells {
    if {[dict exists $old_cells $name]} continue
    if {[counted $new_master]} {
        lappend rows [list added $name - $new_master]
        incr added
    } else {
        incr diodes
    }
}
set frozen_cells [expr {$placed_cells - $added + $removed}]
set percent [expr {100.0 * ($added + $removed + $resized) / $frozen_cells}]
set summary [format "%d added, %d removed, %d resized of %d placed cells: eco_changed_pct %.2f (at most 10)" \
    $added $removed $resized $frozen_cells $percent]

set channel [open $changes_file w]
puts $channel "# Generated by eco/eco.tcl from $input; do not edit"
puts $channel "# $summary"
puts $channel "# $diodes antenna diodes were added too, which sign-off does not count"
puts $channel [format "%-8s %-60s %-22s %s" change instance "old master" "new master"]
foreach row [lsort -index 1 $rows] {
    puts $channel [format "%-8s %-60s %-22s %s" {*}$row]
}
close $channel
set report [open $report_file a]
puts $report "\nchanged instances: $summary"
puts $report "antenna diodes added: $diodes"
puts $report "list of changes: $changes_file"
close $report

# Timing on extracted parasitics
extract $eco_dir/route_eco.odb $eco_dir/route_eco
report_figures "after, extracted with the updated kit's rules"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file
report_checks -path_delay min -format end -group_path_count 5 >> $report_file
puts [exec cat $report_file]

set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    puts "banned cells left: $left"
    exit 1
}
if {$violations > 0} {
    puts "detailed route ends with $violations violations"
    exit 1
}
