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
# The tree (flow/clock_tree.tcl) clocks each gate one stage for itself and
# one for each buffer level below it ahead of its registers, so the repair
# here times every enable against that earlier clock: 0.2 ns a stage at the
# slow corner, the tree stage's mean arrival over its stage count. Without
# it the enables were repaired against ideal clocks and the worst missed by
# 0.061 ns at the tree stage. The latency is set on the gates' clock pins
# only; the registers behind them keep the ideal clock.
proc gate_stages {registers} {
    set stages 2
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
set stage_delay 0.2
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set registers [llength [get_pins -of_objects $gated -filter "direction == input"]]
    set_clock_latency [expr {-$stage_delay * [gate_stages $registers]}] \
        [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}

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
