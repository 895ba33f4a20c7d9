# Clock trees, early SRAM clock and timing repair

set stage_input build/flow/repaired.odb
source flow/open.tcl

# Clock wires estimated as Metal4
# The platform's clock wire resistance is several times what the extracted
# trunks show, so the core tree read 0.4 ns late against the short axi_clk
# tree and the SRAM taps, which are balanced here, came out wrong after
# routing.
set_wire_rc -clock -layer Metal4

# The kit update bans the two shorter delay gates, so repairs use only the
# longest one and the frozen design needs no swap for them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# SRAM clock pins off the tree
# The SRAMs are clocked from an early tap after the tree is built, so that
# they are no sinks of the register tree.
set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_clock_pins {}
foreach sram $srams {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -of_objects $sram -filter "lib_pin_name == $name"]
        lappend sram_clock_pins $pin
        disconnect_pin [get_nets -of_objects $pin] $pin
    }
}

# Register trees
# Built by flow/clock_tree.tcl: every register behind the same number of
# stages, each gate fed from the level that its own branch reaches, then the
# branches balanced where they join. Clock pins stay under 0.14 ns of slew
# at the slow corner, because the post-route stage gives any register clock
# pin over 0.15 ns there a buf_16 driver, which clocks it early.
set tree_index 0
source flow/clock_tree.tcl
foreach {port prefix} {clk clk_tree axi_clk axi_tree} {
    puts "$port tree: [build_clock_tree $port $prefix] levels"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach port {clk axi_clk} {
    promote_late_gates $port 0.15
}
foreach {port prefix} {clk clk_tree axi_clk axi_tree} {
    balance_branches $port $prefix 0.03 0.14
    repair_tree_slew $prefix 0.14
}

# Clock arrival of a pin at the slow corner, in ns
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $arrivals clk slow] * 1e9}]
}

# AXI clock delayed to the core clock
# Both clocks come from one source outside the block and cross without
# synchronizers, so their registers should see the same mean arrival. The
# smaller axi_clk tree gets buffers between its port and its root. A short
# chain slows more at the slow corner than the long tree does, so it stops
# where the two corners are off by about the same amount in opposite
# directions.
proc clock_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow] \
        + [mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast]}
}
set axi_port [$block findBTerm axi_clk]
set axi_x [[$axi_port getBBox] xMin]
set axi_y [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]
set index 0
while {[clock_gap] > 0.1} {
    if {$index == 40} {
        error "axi_clk is still early after 40 buffers"
    }
    set root_net [$axi_port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] axi_clock_delay_$index]
    set delayed [odb::dbNet_create $block axi_clock_delayed_$index]
    $delayed setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $delayed
    $buffer setLocation $axi_x $axi_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr index
}

# Upper nets of the clk tree
# Taps are the trunk and level nets, which drive tree buffers and clock gates
# but no register, so that the SRAM branch loads no register cluster and
# never follows a clock gate. With the trunk nets alone, five taps hung on
# one trunk net with millimetres of wire, which made the whole tree later
# than the register mean that the lead was set against.
set taps {}
set nets [list [get_nets [[[$block findBTerm clk] getNet] getName]]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set upper 1
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {$master eq "sg13g2_slgcp_1"} continue
        if {![string match sg13g2_buf_* $master] || [string match clk_tree_leaf_* [get_full_name $cell]]} {
            set upper 0
            continue
        }
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    if {$upper && [llength $driver] == 1} {
        lappend taps [list $net $driver]
    }
}

# Tap whose arrival, plus the wire to the SRAM buffer and that buffer, comes
# nearest to the target, among those that can take one more load. The wire
# is estimated at 0.2 ns per mm at the slow corner.
set wire_delay 0.0002
proc nearest_tap {taps x y target local_delay} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net driver
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] >= 8} continue
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
        set arrival [expr {[slow_arrival $driver] + $local_delay + $::wire_delay * $distance}]
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    return $best
}

# A feed buffer stands at the driver of the net that its input is on
proc place_beside_driver {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            $inst setLocation {*}[[$iterm getInst] getLocation]
            $inst setPlacementStatus PLACED
        }
    }
}

# Early SRAM taps
# Each SRAM gets one buffer at its clock pins, fed from a trunk or level net
# of the tree. The 1.0 ns lead at the slow corner, derived in the
# specification, gives the read path its margin and covers the SRAM input
# hold of up to 1.4 ns. The long wire from the tap to the SRAM is driven by a
# feed buffer beside the tap's driver, so that the tapped net sees one buffer
# input and the tree below it keeps its timing. A second pass corrects the
# buffer delay that the first one assumed by what was measured.
set sram_lead 1.0
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $sram_lead}]
set index 0
foreach sram $srams {
    set inst [sta::sta_to_db_inst $sram]
    set pins [list [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"] \
        [get_pins -of_objects $sram -filter "lib_pin_name == B_CLK"]]
    set pin_box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [[[sta::sta_to_db_pin [lindex $pins 1]] getBBox] xMin]) / 2.0 / $dbu}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] / double($dbu) - 8.0}]
    } else {
        set y [expr {[$macro_box yMax] / double($dbu) + 8.0}]
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    foreach pin $pins {
        [sta::sta_to_db_pin $pin] connect $clock_net
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    # The feed's net is named apart from the feed: where a net and an
    # instance share a name, the timer reads the net's SPEF nodes as pins
    # of the instance and drops them (STA-1652 on every feed net).
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_feed_$index]
    set feed_net [odb::dbNet_create $block sram_clock_feed_net_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    [$feed findITerm A] connect [sta::sta_to_db_net [nearest_tap $taps $x $y $target 0.3]]
    place_beside_driver $feed
    lappend sram_buffers [list $feed [lindex $pins 0] $x $y]
    incr index
}
estimate_parasitics -placement

foreach entry $sram_buffers {
    lassign $entry buffer pin x y
    if {abs($register_mean - [slow_arrival $pin] - $sram_lead) <= 0.1} continue
    set input [$buffer findITerm A]
    set driver [get_pins -of_objects [get_nets [[$input getNet] getName]] -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
    set local_delay [expr {[slow_arrival $pin] - [slow_arrival $driver] - $wire_delay * $distance}]
    $input disconnect
    $input connect [sta::sta_to_db_net [nearest_tap $taps $x $y $target $local_delay]]
    place_beside_driver $buffer
    estimate_parasitics -placement
}

# An SRAM still early by more than 0.1 ns gets buffers ahead of its own
set index 0
foreach entry $sram_buffers {
    lassign $entry buffer pin x y
    while {$register_mean - [slow_arrival $pin] - $sram_lead > 0.1} {
        set input [$buffer findITerm A]
        set tap [$input getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_delay_$index]
        set delayed [odb::dbNet_create $block sram_clock_delayed_$index]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect $tap
        [$delay findITerm X] connect $delayed
        $input disconnect
        $input connect $delayed
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        incr index
    }
}

# Legal places for the tree
# The tree and balancing buffers stand where the builder put them, over
# other cells. Legalizing them only after the timing repair moved cells by up
# to 250 um and undid 1.6 ns of the repair.
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/dcr_bank_flow.sdc
estimate_parasitics -placement

# Clock gate enables before any repair
# Only paths from registers count. scan_en and test_mode reach the enables
# too, but the flow times them as functional inputs at 40% of the period,
# where sign-off holds them constant in func mode and shift runs at 40 ns.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
set gate_paths [find_timing_paths -from [all_registers] -to $gate_pins -path_delay max -sort_by_slack -group_path_count 1]
set gate_report [open build/flow/cts_gates.txt w]
puts $gate_report [format "worst setup slack from a register to a clock gate enable before repair: %.3f ns (%s)" \
    [get_property [lindex $gate_paths 0] slack] [get_full_name [get_property [lindex $gate_paths 0] endpoint]]]
close $gate_report

# SRAM input hold before hold repair, at each corner
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != A_CLK && lib_pin_name != B_CLK"]
foreach corner {slow fast} {
    report_checks -path_delay min -to $sram_inputs -scenes $corner -format end >> build/flow/cts_gates.txt
}

# Setup and hold at both corners
# Setup is repaired without new buffers. With buffering the repair left
# chains of up to 34 single-fanout buf_1 cells on the prediction's term11
# paths and reported -0.16 ns, where the estimate after legalizing gave
# -1.02 ns. Buffering after a sizing pass reached -0.15 ns before
# legalizing and -0.56 ns after it, and sizing alone -0.33 ns after it.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -verbose

# Hold repair keeps 0.05 ns of hold margin and 0.3 ns of setup slack on
# every path that it delays. Release 1.0 kept 0.1 ns here and 0.15 ns at
# global route, and of its 1,902 hold cells only 77 served an endpoint that
# would miss hold without them (runs/power_by_cause.rst); the post-route
# stage repairs what extraction shows with its own 0.05 ns. A
# hold cell that it put on the pool's pick with setup violations allowed cost
# the first sign-off run 0.96 ns. It also stays off the port nets, where hold
# cells between a pin and its port buffer lengthened two input wires past the
# antenna ratio.
set_dont_touch [port_nets]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.3 -verbose
unset_dont_touch [port_nets]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
set register_mean [mean_clock_arrival clk slow]
set report [open build/flow/cts.txt w]
foreach clock {clk axi_clk} {
    foreach corner {slow fast} {
        puts $report [format "%-8s %-5s mean register clock arrival  %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
foreach pin $sram_clock_pins {
    puts $report [format "%-40s slow arrival %.3f ns, %.3f ns ahead of the registers" \
        [get_full_name $pin] [slow_arrival $pin] [expr {$register_mean - [slow_arrival $pin]}]]
}
foreach prefix {clk_tree axi_tree} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            dict incr masters [[$inst getMaster] getName]
        }
    }
    puts $report "$prefix buffers: $masters"
}
puts $report [exec cat build/flow/cts_gates.txt]
close $report
report_clock_skew >> build/flow/cts.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end >> build/flow/cts.txt
    report_checks -path_delay min -scenes $corner -format end >> build/flow/cts.txt
}
report_tns >> build/flow/cts.txt
report_worst_slack -max >> build/flow/cts.txt
report_worst_slack -min >> build/flow/cts.txt
puts [exec cat build/flow/cts.txt]

write_db build/flow/cts.odb
