# Kit-update ECO, post-route repair on extracted parasitics
#
# The first stage (eco/eco.tcl) repairs the nets that it changes on placement
# estimates. Routed and extracted, its result misses setup on a few
# endpoints. On release 1.0's ECO, sizing and pin swaps on extracted
# parasitics reached +0.091 ns before routing and -0.141 ns after it, since
# every changed cell reroutes its nets. So this stage works in two narrow
# steps.
#
# First, capture registers that are clocked early and whose own outputs have
# setup slack to spare get a later clock, a buffer between their clock net
# and their clock pins, for the registers whose D pins have less than 0.15 ns
# of setup slack, in up to three rounds (flow/late_repair.tcl). Each is
# screened for the slack that the delay takes. Only the clock pins and the
# new buffers change.
#
# The endpoints left get a buffer after each weak driver on their paths
# (flow/late_repair.tcl), and are then sized up, without other buffers,
# clones or pin swaps, which touches a few cells and leaves every other net as
# routed. In the fourth layout each pool entry of u_issue both launched and
# captured the pick and shift paths of the others, with less than 0.2 ns of
# slack either way, so that a clock delay would only have moved the miss.
#
# Last, the data inputs get hold margin for sign-off's port reference (see
# below).

set input build/eco/route_eco.odb
set eco_dir build/eco
set kit_dir build/kit
foreach {name variable} {ECO_REPAIR_INPUT input ECO_DIR eco_dir KIT_DIR kit_dir} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set report_file $eco_dir/repair.txt
source eco/open.tcl
source flow/late_repair.tcl

set report [open $report_file w]
puts $report "input $input, kit $kit_dir"
close $report

estimate_parasitics -placement
extract $input $eco_dir/repair_in
report_figures "before, extracted with the updated kit's rules"
report_checks -path_delay max -format end -group_path_count 5 >> $report_file

# Signal and clock nets without wires
proc unwired_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

set unwired_before [unwired_nets]
set old_pins [net_pins]
set old_cells [cell_states]
global_route -start_incremental

# Clock delays for the tightest endpoints
set delayed [delay_capture_clocks 0.15 3 eco_skew]
report_figures "after $delayed clock delay buffers, extracted parasitics on unchanged nets"

set weak [buffer_weak_drivers 0.05 eco_weak]
report_figures "after $weak buffers on weak drivers"

# Sizing on the endpoints left
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_figures "after sizing, placement estimates on resized cells"

# Output paths of registers that stay short
# A register with less than 0.05 ns of setup slack whose outputs lack the
# slack for a clock delay is left to the sizing above, which could not mend
# u_sums.g_file.entry_data[38] on the fifth layout's ECO (-0.152 ns at its D pin, through nand3_1 cells that have
# no larger size, and 0.171 ns at its outputs). Its worst output path ran
# through three buf_1 of a fanout tree, an inv_1 with 52 fF and the nor3_1
# halves of two replaced nor4 cells. So the cells of the output paths under
# 0.4 ns of such registers are made one size larger where the kit has one,
# and a clock delay round follows, three passes at most.
for {set pass 0} {$pass < 3} {incr pass} {
    set short_registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
        set pin [get_pins -quiet [get_full_name [get_property $path endpoint]]]
        if {$pin ne ""} {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {$clock_pin ne ""} {
                lappend short_registers $clock_pin
            }
        }
    }
    set output_pins {}
    foreach clock_pin $short_registers {
        foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.4] {
            foreach point [get_property $path points] {
                lappend output_pins [get_property $point pin]
            }
        }
    }
    set upsized {}
    foreach pin $output_pins {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {$name in $upsized || [string match *df* $master] || [string match *gcp* $master]
            || [string match *dlygate* $master] || ![regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem size]} continue
        foreach larger {2 4 8 16} {
            set candidate $stem$larger
            if {$larger > $size && $candidate ni $banned_cells && [get_lib_cells -quiet */$candidate] ne ""} {
                replace_cell $cell $candidate
                lappend upsized $name
                report_line "pass $pass, output path of a short register: $name $master made $candidate"
                break
            }
        }
    }
    report_figures "pass $pass: [llength $upsized] cells on the output paths of [llength $short_registers] short registers made larger"
    if {[llength $upsized] == 0} break
    set delayed [delay_capture_clocks 0.15 1 eco_skew_pass$pass]
    report_figures "pass $pass: $delayed more clock delay buffers"
}
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_figures "after sizing again"

# Hold, only where the edits broke it
if {[sta::worst_slack_cmd min] < 0} {
    repair_hold
    report_figures "after hold repair"
}

# Hold on the data inputs
# Sign-off times each corner in a session of its own, and its input delays
# count from that corner's own mean clock arrival. At the fast corner of the
# fifth layout's ECO that reference came 0.064 ns before this session's,
# where both corners are loaded, so rec_valid to port_valid kept 0.011 ns
# of hold here and missed by 0.053 ns at sign-off. Each data input whose
# paths keep less than 0.12 ns of hold here gets the kit's delay gate after
# its port buffer, provided that it has more than 2.5 ns of setup slack,
# because the gate takes 0.5 to 1.3 ns at the slow corner.
set delayed_inputs 0
set port_delays {}
foreach port [data_inputs] {
    set port_net [[$block findBTerm [get_full_name $port]] getNet]
    set buffers {}
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend buffers [[$iterm getInst] getName]
        }
    }
    if {[llength $buffers] != 1} continue
    set port_buffer [get_cells [lindex $buffers 0]]
    set output [get_pins -of_objects $port_buffer -filter "direction == output"]
    set hold_slack [get_property $output slack_min]
    set setup_slack [get_property $output slack_max]
    if {![string is double -strict $hold_slack] || $hold_slack >= 0.12} continue
    if {![string is double -strict $setup_slack] || $setup_slack < 2.5} {
        report_line [format "input %s keeps %.3f ns of hold, but only %s ns of setup: not delayed" [get_full_name $port] $hold_slack $setup_slack]
        continue
    }
    lappend port_delays [list [get_nets -of_objects $output] [[sta::sta_to_db_inst $port_buffer] getLocation] [get_full_name $port] $hold_slack]
}
foreach entry $port_delays {
    lassign $entry net location name hold_slack
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_input_delay_$delayed_inputs -net_name eco_input_delay_net_$delayed_inputs
    report_line [format "input %s keeps %.3f ns of hold: delay gate after its port buffer" $name $hold_slack]
    incr delayed_inputs
}
report_figures "after $delayed_inputs delay gates on data inputs"

# Nets that the edits left without wires are routed together with those
# whose pins changed.
set unwired [expr {[unwired_nets] - $unwired_before}]
report_line "nets without wires after the edits: $unwired"

finish_round repair $old_cells $old_pins $unwired
