# Procedures of the last repairs on a routed database, for flow/skew.tcl and
# eco/repair.tcl

source flow/clock_tree.tcl

# Data ports, without clocks, resets and scan
proc data_inputs {} {
    set ports {}
    foreach port [all_inputs] {
        if {![regexp {^(clk|axi_clk|rst_n|axi_aresetn|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
            lappend ports $port
        }
    }
    return $ports
}

proc data_outputs {} {
    set ports {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend ports $port
        }
    }
    return $ports
}

# Buffers after weak drivers on the paths that still miss setup
# A cell that has no larger size
# can only be helped by a buffer. In the fifth layout's kit-update ECO a
# nand4_1 with 41 fF of load and an a21oi_2 with 79 fF took 0.67 and 0.78 ns
# of the path from the level counts to rec_ready. On every path with less
# than slack_limit of setup slack, each cell output with more than 0.5 ns of
# slew at the slow corner gets a buf_4 beside its cell, which takes all its
# loads. Returns the number of buffers.
proc buffer_weak_drivers {slack_limit prefix} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack_limit] {
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
        lappend paths $pins
    }

    set drivers [dict create]
    foreach pins $paths {
        foreach pin $pins {
            if {[$pin is_top_level_port] || ![$pin is_driver]} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew < 0.5} continue
            set net [get_nets -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
            dict set drivers [get_full_name $pin] [list $net $slew]
        }
    }

    set index 0
    dict for {name entry} $drivers {
        lassign $entry net slew
        set cell [get_cells -of_objects [get_pins $name]]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        report_line [format "weak driver %s (%s), slew %.3f ns, buffered" $name [get_property $cell ref_name] $slew]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        incr index
    }
    return $index
}

# Later clocks for capture registers with less than target of setup slack
# Each round gives every such register one buf_4 between its clock net and
# its clock pin, one buffer for the registers of a net, at their centre. A
# register is delayed only while its outputs keep 0.4 ns of setup slack and
# its D pin 0.2 ns of hold slack at the fast corner, and a register on a
# port path only while it arrives at most 0.3 ns after the mean clk arrival,
# so that one buffer more leaves it inside sign-off's 0.5 ns. Returns the
# number of buffers.
proc delay_capture_clocks {target rounds prefix} {
    set port_registers [dict create]
    foreach path [find_timing_paths -from [data_inputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [data_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
    set port_limit [expr {[mean_clock_arrival clk slow] + 0.3}]
    report_line [format "registers on port paths: %d, delayed only while clocked by %.3f ns at most" [dict size $port_registers] $port_limit]

    set index 0
    for {set round 0} {$round < $rounds} {incr round} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
            lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        set groups [dict create]
        foreach entry $endpoints {
            lassign $entry name slack
            set pin [get_pins -quiet $name]
            set clock_pin ""
            if {$pin ne ""} {
                set cell [get_cells -of_objects $pin]
                set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            }
            if {$clock_pin eq "" || ![string match sg13g2_*df* [get_property $cell ref_name]]} {
                report_line [format "round %d, not delayed, no register: %s (%.3f ns)" $round $name $slack]
                continue
            }
            set output_slack 1e30
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set value [get_property $output slack_max]
                if {[string is double -strict $value] && $value < $output_slack} {
                    set output_slack $value
                }
            }
            set hold_slack [get_property $pin slack_min]
            set arrival [pin_arrival $clock_pin]
            set on_port [dict exists $port_registers [get_full_name $cell]]
            if {$output_slack < 0.4 || ![string is double -strict $hold_slack] || $hold_slack < 0.2
                || ($on_port && ($arrival eq "" || $arrival > $port_limit))} {
                report_line [format "round %d, not delayed: %s (%.3f ns), output setup slack %.3f ns, hold slack %s ns, clock %s ns" \
                    $round $name $slack $output_slack $hold_slack $arrival]
                continue
            }
            set net [get_full_name [get_nets -of_objects $clock_pin]]
            dict lappend groups $net [get_full_name $clock_pin]
            report_line [format "round %d, delayed: %s (%.3f ns), output setup slack %.3f ns, hold slack %.3f ns, clock %.3f ns, net %s" \
                $round [get_full_name $cell] $slack $output_slack $hold_slack $arrival $net]
        }
        if {[dict size $groups] == 0} break

        set count 0
        dict for {net pins} $groups {
            set pins [lsort -unique $pins]
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set loads [llength $pins]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins [get_pins $pins] \
                -location [list [expr {$x / $loads / double($::dbu)}] [expr {$y / $loads / double($::dbu)}]] \
                -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
            incr index
            incr count
        }
        report_line [format "round %d: %d buffers, setup WNS %.3f ns, hold WNS %.3f ns on placement estimates of the new nets" \
            $round $count [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }
    return $index
}
