# Kit-update ECO on the frozen routed database

# The stage replaces the banned cells, repairs on placement estimates for the
# changed nets and routes them. The post-route repair on extracted parasitics
# is the next stage (eco/repair.tcl).

set input build/flow/final/dcr_bank.odb
set eco_dir build/eco
set kit_dir build/kit
foreach {name variable} {ECO_INPUT input ECO_DIR eco_dir KIT_DIR kit_dir} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set report_file $eco_dir/eco.txt
source eco/open.tcl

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
set old_cells [cell_states]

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
report_line "\nbanned cells replaced: [expr {[dict size $replaced] ? $replaced : 0}]"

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
report_line "buffers beside drivers over 1 ns of slew: [llength $slow_nets]"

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
report_line "clock buffers replaced by buf_16 for register clock pins over 150 ps: [llength $clock_drivers]"

# Setup on every failing endpoint, then hold without losing setup
# Buffer removal is skipped. On the routed database the router's merged route
# of an unbuffered net misses a pin and repair stops (GRT-0703). Buffering is
# skipped too. With it the repair reached +0.097 ns on placement estimates,
# and the routed result gave -1.096 ns on the prediction's term11 paths.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_hold
report_figures "after repair, placement estimates on changed nets"

finish_round route $old_cells $old_pins [dict size $touched_nets]
