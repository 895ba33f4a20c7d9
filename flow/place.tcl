# Global placement, scan chains stitched by location, legal placement

set stage_input build/flow/grid.odb
source flow/open.tcl

# Signals and clocks on Metal2 to Metal5, Metal1 for pin access; the
# routability estimate of the placer uses the same layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains
# Chains 0 to 6 take the clk registers and chain 7 the axi_clk registers,
# each chain within one domain so that none needs a lockup latch.
# The first stage of a reset synchronizer is always followed by its second
# stage, so that it feeds nothing but the next flop and never ends a chain.
proc flop_units {clock} {
    set block [ord::get_db_block]
    set units {}
    set paired {}
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set data_net [[$inst findITerm D] getNet]
        if {$data_net eq "NULL"} continue
        set reset_port 0
        foreach bterm [$data_net getBTerms] {
            if {[$bterm getName] in {rst_n axi_aresetn}} {
                set reset_port 1
            }
        }
        if {!$reset_port} continue
        set followers {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend followers [$iterm getInst]
            }
        }
        if {[llength $followers] != 1} {
            error "synchronizer stage [$inst getName] does not feed exactly one flop"
        }
        lappend units [list $inst [lindex $followers 0]]
        lappend paired $inst [lindex $followers 0]
    }
    foreach inst $flops {
        if {$inst ni $paired} {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_location {unit} {
    set box [[lindex $unit 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Split the domain into vertical strips of equal length, then order each strip
# by nearest neighbour from its southern end.
proc order_chains {units count} {
    set sorted [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [unit_location $unit] 0]}]]
    set total 0
    foreach entry $sorted {
        incr total [llength [lindex $entry 0]]
    }
    set chains {}
    set strip {}
    set length 0
    set filled 0
    foreach entry $sorted {
        set unit [lindex $entry 0]
        lappend strip $unit
        incr length [llength $unit]
        if {$length >= round(double($total - $filled) / ($count - [llength $chains])) && [llength $chains] < $count - 1} {
            lappend chains $strip
            incr filled $length
            set strip {}
            set length 0
        }
    }
    lappend chains $strip

    set ordered {}
    foreach strip $chains {
        set left [lmap unit $strip {concat [list $unit] [unit_location $unit]}]
        set current [lindex [lsort -integer -index 2 $left] 0]
        set chain {}
        while {[llength $left]} {
            set best -1
            set best_distance 0
            set index 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 1] - [lindex $current 1]) + abs([lindex $entry 2] - [lindex $current 2])}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set current [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend chain {*}[lindex $current 0]
        }
        lappend ordered $chain
    }
    return $ordered
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]

    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # The RTL ties the scan outputs low until the chains exist
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $output connect $previous
    return [llength $flops]
}

set report [open build/flow/scan_chains.txt w]
set index 0
foreach {clock count} {clk 7 axi_clk 1} {
    foreach chain [order_chains [flop_units $clock] $count] {
        set length [stitch_chain $index $chain]
        puts $report "chain $index $clock $length flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
        incr index
    }
}
close $report
puts [exec cat build/flow/scan_chains.txt]

# Every endpoint constrained, chains included
check_setup -verbose -unconstrained_endpoints -no_clock > build/flow/place_setup.txt
if {[file size build/flow/place_setup.txt] > 0} {
    error "constraints leave endpoints or registers untimed:\n[exec cat build/flow/place_setup.txt]"
}

# Capture registers at the SRAM pins
# The read data arrives 6.6 to 6.9 ns into the 8.5 ns cycle, so each capture
# register goes 10 um in front of its data pin before legalization. The pin
# edge is read from the placed pin shapes.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - 10 * $dbu}]
        } else {
            set y [expr {[$box yMax] + 10 * $dbu}]
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
            $flop setLocation [$pin xMin] $y

            # The register's own tie cell follows it
            foreach flop_pin [$flop getITerms] {
                set tie_net [$flop_pin getNet]
                if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] != 2} continue
                foreach tie_pin [$tie_net getITerms] {
                    set tie [$tie_pin getInst]
                    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                        $tie setLocation [$pin xMin] $y
                    }
                }
            }
        }
    }
}

# Spare cells
# Placed after the constraint check, so that it judges the design alone, and
# after the capture registers have moved to their pins, so that the islands
# cover them. The check then runs again with the spares in.
source flow/spares.tcl
check_setup -verbose -unconstrained_endpoints -no_clock > build/flow/place_setup_spares.txt
if {[file size build/flow/place_setup_spares.txt] > 0} {
    error "spare cells leave endpoints or registers untimed:\n[exec cat build/flow/place_setup_spares.txt]"
}

detailed_placement
check_placement

# Spare cells stay where they were legalized through every later stage
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}

# Every supply pin on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/flow/placed.png
write_db build/flow/placed.odb
