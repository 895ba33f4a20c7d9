# Kit-update ECO, register clock pin slew on extracted parasitics
#
# The post-route repair (eco/repair.tcl) reroutes every leaf net of the tree
# that gets a delay buffer. One such leaf, clock_balance_net_152028588, also
# drives u_intake.write_timestamp[3] 314 um away from its buf_16, and its new
# route and the updated kit's wires took that register's clock pin to 190.5 ps
# at the typical corner, against the specification's 150 ps.
#
# This stage extracts the routed database with the updated kit's rules and
# finds every register clock pin with more than 150 ps at the slow corner. A
# driving buffer that is not yet a buf_16 becomes one, as in the first stage.
# Where it already is, a buf_4 beside the register takes over the pin, so
# that the long wire ends on a buffer input; the register's clock then comes
# later by that buffer's delay, so the register is screened first: at least
# 0.4 ns of setup at its outputs, as in the post-route repair, and 0.2 ns of
# hold at every one of its inputs (D, the scan input and the controls), where
# the post-route repair reads only D.
#
# Last, each SRAM input and each gate that an SRAM output drives gets the
# antenna diode beside it that the ECO's repairs left missing, as in the
# frozen flow's diode stage (flow/macro_diodes.tcl), and the same round
# routes every changed net. Before that, each driver that the extraction puts
# over its slew or capacitance limit gets the next larger size, and the stage
# fails on any such violation after routing.

set input build/eco/repair_eco.odb
set eco_dir build/eco
set kit_dir build/kit
foreach {name variable} {ECO_CLOCK_INPUT input ECO_DIR eco_dir KIT_DIR kit_dir} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set report_file $eco_dir/clock_slew.txt
source eco/open.tcl
source flow/macro_diodes.tcl

set report [open $report_file w]
puts $report "input $input, kit $kit_dir"
close $report

estimate_parasitics -placement
extract $input $eco_dir/clock_slew_in
report_figures "before, extracted with the updated kit's rules"

set old_pins [net_pins]
set old_cells [cell_states]
global_route -start_incremental

# Worst setup slack at a cell's outputs and hold slack at its inputs
proc pin_slack {cell direction property} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

set slew_limit 0.150
set upsized {}
set buffered 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]"
    }
    if {$slew <= $slew_limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set master [get_property $driver ref_name]
    if {![string match sg13g2_buf_* $master]} {
        report_line [format "not repaired: %s %.1f ps, driven by %s" [get_full_name $pin] [expr {$slew * 1e3}] $master]
        continue
    }
    if {$master ne "sg13g2_buf_16"} {
        if {[get_full_name $driver] ni $upsized} {
            lappend upsized [get_full_name $driver]
            replace_cell $driver sg13g2_buf_16
            report_line [format "%s: %.1f ps, driver %s from %s to sg13g2_buf_16" [get_full_name $pin] [expr {$slew * 1e3}] \
                [get_full_name $driver] $master]
        }
        continue
    }
    set cell [get_cells -of_objects $pin]
    set output_slack [pin_slack $cell output slack_max]
    set hold_slack [pin_slack $cell input slack_min]
    if {$output_slack < 0.4 || $hold_slack < 0.2} {
        report_line [format "not repaired: %s %.1f ps, output setup slack %.3f ns, hold slack %.3f ns" \
            [get_full_name $pin] [expr {$slew * 1e3}] $output_slack $hold_slack]
        continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clock_slew_$buffered -net_name eco_clock_slew_net_$buffered
    report_line [format "%s: %.1f ps, a buf_4 beside it; output setup slack %.3f ns, hold slack %.3f ns" \
        [get_full_name $pin] [expr {$slew * 1e3}] $output_slack $hold_slack]
    incr buffered
}
report_line "clock drivers upsized: [llength $upsized], registers given a buf_4: $buffered"
report_figures "after, extracted parasitics on unchanged nets"

# Hold, only where the buffers broke it
if {[sta::worst_slack_cmd min] < 0} {
    repair_hold
    report_figures "after hold repair"
}

# Drivers over a slew or capacitance limit
# The earlier stages repair on placement estimates, and the updated kit's
# wire capacitance can put a driver over its limit on the extraction. Each
# driver of a pin over its slew or capacitance limit at either corner gets
# the next larger size of its cell, and the stage fails on any violation
# left on its extraction after routing.
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 100000
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            error "unparsed line of report_check_types: $line"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no pin $name"
        }
        set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver_pin eq ""} {
            report_line "not repaired: $name, no driving cell"
            continue
        }
        set driver [get_cells -of_objects $driver_pin]
        if {[get_full_name $driver] ni [lmap cell $drivers {get_full_name $cell}]} {
            lappend drivers $driver
        }
    }
    return $drivers
}

set electrical_upsized 0
foreach driver [electrical_violators] {
    set name [get_full_name $driver]
    set master [get_property $driver ref_name]
    set candidate ""
    if {[regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem size]} {
        foreach larger {2 4 8 16} {
            set name_larger $stem$larger
            if {$larger > $size && $name_larger ni $banned_cells && [get_lib_cells -quiet */$name_larger] ne ""} {
                set candidate $name_larger
                break
            }
        }
    }
    if {$candidate eq ""} {
        report_line "not repaired: $name ($master) drives a pin over its slew or capacitance limit and has no larger size"
        continue
    }
    replace_cell $driver $candidate
    report_line "over a slew or capacitance limit: $name $master made $candidate"
    incr electrical_upsized
}
report_line "drivers over a slew or capacitance limit made larger: $electrical_upsized"

# Antenna diodes at the SRAMs' edges that the ECO's repairs left missing
# (flow/macro_diodes.tcl), routed in the same round
add_macro_diodes eco_macro_diode

finish_round clock $old_cells $old_pins [expr {$buffered}]
report_macro_diodes

# The stage fails on any slew or capacitance violation on its extraction
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
report_line "slew violations $slew_violations, capacitance violations $capacitance_violations"
if {$slew_violations > 0 || $capacitance_violations > 0} {
    puts "the stage leaves slew or capacitance violations"
    exit 1
}
