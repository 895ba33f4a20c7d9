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
# setup slack to spare get a later clock: a buffer on their leaf of the tree,
# as the tree stage's leaf balancing does, for the registers whose D pins have
# less than 0.15 ns of setup slack. Each is screened for the slack that the
# delay takes: at least 0.4 ns of setup at its outputs and 0.2 ns of hold at
# its D pin. Only the clock pins and the new buffers change.
#
# The pool entries of u_issue fail that screen. Each entry both launches and
# captures the pick and shift paths of the others, with less than 0.2 ns of
# slack either way, so a clock delay would move the miss from one entry to
# the next. The endpoints left are sized up instead, without buffers, clones
# or pin swaps, which touches a few cells and leaves every other net as
# routed.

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

# Capture registers of the tightest endpoints, by leaf net of the tree
set skew_limit 0.15
set skew_buffer sg13g2_buf_4
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_limit] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set leaves [dict create]
set delayed 0
foreach entry $endpoints {
    lassign $entry name slack
    set pin [get_pins -quiet $name]
    set clock_pin ""
    if {$pin ne ""} {
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {$clock_pin eq "" || ![string match sg13g2_*df* [get_property $cell ref_name]]} {
        report_line [format "not delayed, no register: %s (%.3f ns)" $name $slack]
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
    if {$output_slack < 0.4 || ![string is double -strict $hold_slack] || $hold_slack < 0.2} {
        report_line [format "not delayed: %s (%.3f ns), output setup slack %.3f ns, hold slack %s ns" $name $slack $output_slack $hold_slack]
        continue
    }
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    if {![dict exists $leaves $leaf] || [get_full_name $clock_pin] ni [dict get $leaves $leaf]} {
        dict lappend leaves $leaf [get_full_name $clock_pin]
        report_line [format "delayed: %s (%.3f ns), output setup slack %.3f ns, hold slack %.3f ns, leaf %s" \
            [get_full_name $cell] $slack $output_slack $hold_slack $leaf]
        incr delayed
    }
}

# One buffer a leaf, at the centre of its registers
set index 0
dict for {leaf pins} $leaves {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $skew_buffer -net [get_nets $leaf] -load_pins [get_pins $pins] \
        -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
        -buffer_name eco_skew_$index -net_name eco_skew_net_$index
    incr index
}
report_line "registers delayed: $delayed, on $index leaf nets, by one $skew_buffer each"
report_figures "after the clock delays, extracted parasitics on unchanged nets"

# Sizing on the endpoints left
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_figures "after sizing, placement estimates on resized cells"

# Hold, only where the edits broke it
if {[sta::worst_slack_cmd min] < 0} {
    repair_hold
    report_figures "after hold repair"
}

# Nets that the edits left without wires are routed together with those
# whose pins changed.
set unwired [expr {[unwired_nets] - $unwired_before}]
report_line "nets without wires after the edits: $unwired"

finish_round repair $old_cells $old_pins $unwired
