# Electrical and setup repair on the placed design

set stage_input build/flow/placed.odb
source flow/open.tcl

# The kit's plain clock gates, its bus holder and the double-drive reset flop
# stay out of repair, as in the platform. The two shorter delay gates stay
# out too, because the kit update bans them.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Port buffers
# Every switching port gets a buffer of its own next to its pin, so that no
# port meets logic directly. buffer_ports leaves the clock ports out.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Clock gates ahead of their registers
# The tree (flow/clock_tree.tcl) clocks each gate ahead of its registers by
# the gate's own delay and one buffer stage for each level below it, so the
# repair here times every enable against that earlier clock. At the slow
# corner the tree stage of release 1.1 measured 0.30 ns through a gate and
# 0.19 to 0.24 ns a buffer stage below it; the enable's register can also be
# clocked up to 0.2 ns after the mean, so each stage is taken at 0.25 ns and
# the gate at 0.3 ns. With ideal clocks here the worst enable missed by
# 0.061 ns at the tree stage. An ideal clock's latency set on a gate's
# clock pin reaches the registers behind the gate too, which made their
# enables earlier as well and left the worst one unchanged, so the registers'
# own clock pins are set back to the ideal clock.
proc gate_buffer_stages {registers} {
    set stages 1
    set items [expr {($registers + 7) / 8}]
    while {$items > 8} {
        set items [expr {($items + 7) / 8}]
        incr stages
    }
    if {$items > 1} {
        incr stages
    }
    return $stages
}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set registers [llength [get_pins -of_objects $gated -filter "direction == input"]]
    set_clock_latency [expr {-0.3 - 0.25 * [gate_buffer_stages $registers]}] \
        [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set_clock_latency 0 [get_pins -of_objects $gated -filter "direction == input"]
}

# Clock gates at their registers
# Each gate is moved to the centroid of the registers behind it, where the
# tree builder feeds its branch from, before the timing repair, so that the
# enable's wire to the gate is repaired at its final length. At the tree
# stage of the first 1.1 build the builder moved the gates there itself, and
# the longer enable wire cost u_issue_gate 0.34 ns after this repair.
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set x 0.0
    set y 0.0
    set loads [get_pins -of_objects $gated -filter "direction == input"]
    foreach pin $loads {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set inst [sta::sta_to_db_inst $gate]
    $inst setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# Setup binds at the slow corner; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/flow/repaired.png
write_db build/flow/repaired.odb
