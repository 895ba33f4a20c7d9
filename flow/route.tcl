# Global route, antenna repair and detailed route

set ::clock_tree_built 1
set stage_input build/flow/cts.odb
source flow/open.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Layers
# Signals and clocks stay on Metal2 to Metal5, with Metal1 for pin access
# only. TopMetal1 carries the grid and TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity
# Metal2 is crowded by pin access near the cells, and leaving it room
# halves the detailed routing time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route
# A congested result is never detail-routed, so an overflow ends the stage
# with the congestion report for the cause.
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file build/flow/route_congestion.rpt -verbose} message]} {
    write_db build/flow/route_failed.odb
    puts "global route overflows: $message"
    puts "congestion report: build/flow/route_congestion.rpt"
    exit 1
}

# Timing on global routes
# Setup is repaired on every failing endpoint, because after the tree many
# endpoints miss by a little, not a few by much. As at the tree, it adds no
# buffers, which the post-route repair may. The hold margin of 0.08 ns
# covers most of the clock arrivals' move from these estimates to
# extraction; the post-route stage repairs the rest on extracted parasitics.
# Release 1.0 kept 0.15 ns here, and 1,825 of its 1,902 hold cells served no
# endpoint that would miss hold without them (runs/power_by_cause.rst).
# Hold repair keeps 0.2 ns of setup slack on the paths that it delays.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -skip_buffering -verbose
set_dont_touch [port_nets]
repair_timing -hold -hold_margin 0.08 -setup_margin 0.2 -verbose
unset_dont_touch [port_nets]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/route_congestion.rpt

# Antennas on global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
set report [open build/flow/route.txt w]
puts $report "global route: no overflow"
close $report
report_worst_slack -max >> build/flow/route.txt
report_worst_slack -min >> build/flow/route.txt
report_tns >> build/flow/route.txt

# Detailed route
set route_options [list \
    -output_drc build/flow/route_drc.rpt \
    -output_maze build/flow/route_maze.log \
    -verbose 1]
detailed_route {*}$route_options

# Antennas on detailed routes
# Each repair needs another detailed route, so at most two more rounds.
set rounds 0
while {[check_antennas] && $rounds < 2} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_options
    incr rounds
}

# Report
set violations [detailed_route_num_drvs]
set report [open build/flow/route.txt a]
puts $report "detailed route violations: $violations"
puts $report "antenna repair rounds after detailed route: $rounds"
close $report
check_antennas -report_file build/flow/route_antennas.txt

write_db build/flow/route.odb

# Timing on extracted parasitics, after the database is written because
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/route.spef
read_spef build/flow/route.spef
report_worst_slack -max >> build/flow/route.txt
report_worst_slack -min >> build/flow/route.txt
report_tns >> build/flow/route.txt
puts [exec cat build/flow/route.txt]

if {$violations > 0} {
    puts "detailed route ends with $violations violations"
    exit 1
}
