# Clock arrivals, SRAM clock lead and SRAM slacks at the corner named by CORNER
# Only that corner is loaded, because with several in one session the clock
# latencies of the corners mix.

# DATABASE, REPORT_DIR and KIT_DIR (an updated kit's folder, with lib/ and
# rcx_patterns.rules) may be given in the environment.
set corner $::env(CORNER)
set database build/flow/final/dcr_bank.odb
set report_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lib_dir $platform_dir/lib
set rc_file $platform_dir/setRC.tcl
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {name variable} {DATABASE database REPORT_DIR report_dir} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
if {[info exists ::env(KIT_DIR)]} {
    set lib_dir $::env(KIT_DIR)/lib
    set rc_file $::env(KIT_DIR)/setRC.tcl
    set rules $::env(KIT_DIR)/rcx_patterns.rules
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Libraries of the one corner
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $lib_dir/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib

set ::clock_tree_built 1
read_db $database
read_sdc constraints/dcr_bank_flow.sdc
source $rc_file

# Parasitics
# Extracted as at sign-off once detailed routing is done, else estimated
# from placement.
if {[design_is_routed]} {
    dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $report_dir/clock_$corner.spef

    # Sign-off's capacitance spread of the corner
    set text [read [open $report_dir/clock_$corner.spef]]
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "$report_dir/clock_$corner.spef has no capacitance unit of 1 PF"
    }
    set output [open $report_dir/clock_$corner.spef w]
    puts -nonewline $output $text
    close $output
    read_spef $report_dir/clock_$corner.spef
    set parasitics extracted
} else {
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as Metal4"
}

set report_file $report_dir/clock_$corner.txt
set report [open $report_file w]
puts $report "database $database, corner $corner, parasitics $parasitics"

# Registers on functional port paths, resets and scan left out
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|axi_clk|rst_n|axi_aresetn|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# Register arrivals by clock
foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [mean_clock_arrival $clock]
    set times {}
    set port_offset 0.0
    set port_count 0
    dict for {pin corners} $pins {
        set time [expr {[lindex [dict values $corners] 0] * 1e9}]
        lappend times $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            set port_offset [expr {max($port_offset, abs($time - $mean))}]
            incr port_count
        }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $report [format "%-8s registers %5d  mean %.3f  earliest %.3f  latest %.3f  spread %.3f ns" \
        $clock [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
    puts $report [format "%-8s %d registers on port paths, farthest %.3f ns from the mean" $clock $port_count $port_offset]
    if {$clock eq "clk"} {
        set register_mean $mean
    }
}

# Register clock pins over the specification's 150 ps
set over 0
set worst_slew 0.0
set worst_pin ""
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]"
    }
    if {$slew > 0.150} {
        incr over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $report [format "register clock pins over 150 ps: %d of %d, worst %.1f ps at %s" \
    $over [llength $clock_pins] [expr {$worst_slew * 1e3}] $worst_pin]

# Buffers of each clock tree by role, found from the port down
# The delay buffers (the SRAM taps' sram_clock_delay_*, the routed tree's
# *_delay_* and the axi_clk chain's axi_clock_delay_*) are the only ones
# whose job is delay; every other buffer drives a group of loads.
set block [ord::get_db_block]
foreach clock {clk axi_clk} {
    set roles [dict create]
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {$master eq "sg13g2_slgcp_1"} {
                lappend nets [[$inst findITerm GCLK] getNet]
                continue
            }
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
            set name [$inst getName]
            if {[regexp {^(sram_clock_delay|axi_clock_delay)_\d+$} $name -> role] || [regexp {^\w+_tree_(delay)_\d+$} $name -> role]} {
                set role "delay only ($role)"
            } elseif {[regexp {^\w+_tree_(trunk|leaf|branch|gated|level)\d*_\d+$} $name -> role]} {
                set role $role
            } elseif {[regexp {^(sram_clock_feed|sram_clock_buffer)_\d+$} $name -> role]} {
                set role $role
            } else {
                set role "other ($master)"
            }
            dict incr roles $role
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    set delay_only 0
    set total 0
    dict for {role count} $roles {
        incr total $count
        if {[string match "delay only*" $role]} {
            incr delay_only $count
        }
    }
    puts $report [format "%-8s tree buffers %d, of which delay only %d: %s" $clock $total $delay_only \
        [join [lmap {role count} [lsort -stride 2 -index 0 $roles] {format "%s %d" $role $count}] ", "]]
}

# SRAM clock pins against the register mean
set srams [get_cells -filter "ref_name == $sram_master" *]
set leads {}
foreach sram $srams {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -of_objects $sram -filter "lib_pin_name == $name"]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set arrival [expr {[lindex [dict values [dict get $arrivals clk]] 0] * 1e9}]
        set lead [expr {$register_mean - $arrival}]
        lappend leads $lead
        puts $report [format "%-40s arrival %.3f ns, lead %.3f ns" [get_full_name $pin] $arrival $lead]
    }
}
puts $report [format "sram clock lead  least %.3f  mean %.3f  most %.3f ns" \
    [tcl::mathfunc::min {*}$leads] \
    [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
    [tcl::mathfunc::max {*}$leads]]

# SRAM slacks
# A path found is read at once, because the next search frees it.
proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        error "no path for $args"
    }
    return [format %.3f [get_property $path slack]]
}
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
puts $report "sram read setup slack   [worst_slack -path_delay max -through $sram_outputs] ns"
puts $report "sram input setup slack  [worst_slack -path_delay max -to $sram_inputs] ns"
puts $report "sram input hold slack   [worst_slack -path_delay min -to $sram_inputs] ns"
close $report

# Clock power
# The clock nets toggle every cycle whatever the data do, so the clock group
# of report_power stands without a workload. The other groups use default
# activities and are left out.
report_power > $report_dir/clock_power_$corner.txt
set clock_power ""
foreach line [split [read [open $report_dir/clock_power_$corner.txt]] "\n"] {
    if {[regexp {^\s*Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        set clock_power [format "clock power  %.2f mW (internal %.2f, switching %.2f)" \
            [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
    }
}
if {$clock_power eq ""} {
    error "no Clock row in report_power"
}
set report [open $report_file a]
puts $report $clock_power
close $report

report_clock_skew >> $report_file
report_checks -path_delay max -through $sram_outputs >> $report_file
report_checks -path_delay min -to $sram_inputs >> $report_file
puts [exec cat $report_file]
