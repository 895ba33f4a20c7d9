# Spare cell islands for metal-only ECOs
# Sourced by flow/place.tcl after global placement and the constraint check.
# The mix, pitch and count are derived in the specification (Spare cells).

# Island contents
# The design's scan flop and the gates that a metal ECO of this logic needs,
# none of them a cell that the kit update bans.
set spare_mix {
    flop  sg13g2_sdfrbpq_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2  sg13g2_mux2_1
    xor2  sg13g2_xor2_1
    buf   sg13g2_buf_2
}
set tie_fanout 8

# Coverage radius
# Every logic cell must have an island within 150 um, Manhattan. Islands sit
# on a staggered lattice, one row of islands every radius and every second
# radius along a row, with the rows offset by one radius, which brings every
# point of the plane within one radius of an island. Legalization spreads an
# island over about 10 um, so the lattice radius keeps 15 um in hand.
set spare_limit 150.0
set spare_radius 135.0

# Where an island may stand: on a row, outside the keep-outs around the
# SRAMs and the corridors
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside {x y boxes margin} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 1
        }
    }
    return 0
}
proc island_site {x y} {
    set margin [expr {15 * $::dbu}]
    if {[inside $x $y $::keep_outs $margin]} {
        return 0
    }
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 + $margin && $x <= $x1 - $margin && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Logic cells as placed, with the clock domain of each register
set axi_registers {}
foreach cell [all_registers -clock [get_clocks axi_clk] -edge_triggered] {
    dict set axi_registers [get_full_name $cell] 1
}
set logic {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]] || [string match sg13g2_fill* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend logic [list $x $y]
    if {[$master isSequential]} {
        lappend registers [list $x $y [dict exists $axi_registers [$inst getName]]]
    }
}

proc nearest_distance {x y points} {
    set best 1e12
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Nearest place for an island within a distance of (x, y), on a 5 um grid
proc nearest_site {x y distance} {
    set step [expr {5 * $::dbu}]
    set reach [expr {int($distance / $step)}]
    for {set ring 1} {$ring <= $reach} {incr ring} {
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
            set dy [expr {$ring - abs($dx)}]
            foreach sign {1 -1} {
                set site_x [expr {$x + $dx * $step}]
                set site_y [expr {$y + $sign * $dy * $step}]
                if {[island_site $site_x $site_y]} {
                    return [list $site_x $site_y]
                }
            }
        }
    }
    return {}
}

# Lattice over the core
# A lattice point with no logic cell within the radius is dropped, and one
# that falls on a keep-out or off the rows moves to the nearest place within
# half the radius.
set radius [expr {round($spare_radius * $dbu)}]
set core [$block getCoreArea]
set islands {}
set row_index 0
for {set y [expr {[$core yMin] + $radius / 2}]} {$y < [$core yMax]} {incr y $radius} {
    set offset [expr {($row_index % 2) * $radius}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x [expr {2 * $radius}]} {
        if {[nearest_distance $x $y $logic] > $radius} continue
        if {[island_site $x $y]} {
            lappend islands [list $x $y]
        } else {
            set site [nearest_site $x $y [expr {$radius / 2}]]
            if {[llength $site]} {
                lappend islands $site
            }
        }
    }
    incr row_index
}

# Record port island
# A newly read record input needs a port buffer next to its pin, which a
# spare buffer of this island can serve.
set record_ys {}
foreach bterm [$block getBTerms] {
    if {[string match rec_data* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend record_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set record_y [expr {round(([tcl::mathfunc::min {*}$record_ys] + [tcl::mathfunc::max {*}$record_ys]) / 2.0)}]
set record_point [list [expr {[$core xMin] + 20 * $dbu}] $record_y]
foreach point [lsort -real -index 0 [lmap point $logic {list [expr {abs([lindex $point 0] - [lindex $record_point 0]) + abs([lindex $point 1] - $record_y)}] {*}$point}]] {
    if {[island_site [lindex $point 1] [lindex $point 2]]} {
        lappend islands [lrange $point 1 2]
        break
    }
}

# Cells that the lattice leaves beyond the radius get an island of their own
foreach point $logic {
    if {[nearest_distance {*}$point $islands] > $radius} {
        lappend islands $point
    }
}

# Islands
# Inputs are tied low through tie cells of at most eight loads, the reset of
# the flop high, and outputs stay open. The flop is a sink of the clock tree
# of the domain whose registers are the majority around it, so that using it
# later changes no clock net. It stays outside the scan chains. Only the
# combinational spares are dont_touch, since a dont_touch flop stops the tree
# builder.
proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}
proc new_inst {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set clock_nets [dict create \
    clk [[$block findBTerm clk] getNet] \
    axi_clk [[$block findBTerm axi_clk] getNet]]
set spare_insts {}
set index 0
foreach island $islands {
    lassign $island x y
    set axi 0
    set core_count 0
    foreach register $registers {
        lassign $register register_x register_y register_axi
        if {abs($register_x - $x) + abs($register_y - $y) > $radius} continue
        if {$register_axi} {
            incr axi
        } else {
            incr core_count
        }
    }
    set domain [expr {$axi > $core_count ? "axi_clk" : "clk"}]

    set low_pins {}
    set step 0
    foreach {kind master} $spare_mix {
        set inst [new_inst $master spare_${index}_$kind [expr {$x + ($step % 6) * 6 * $dbu}] [expr {$y + ($step / 6) * 4 * $dbu}]]
        lappend spare_insts $inst
        incr step
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch -- [[$iterm getMTerm] getName] {
                CLK     { $iterm connect [dict get $clock_nets $domain] }
                RESET_B {
                    set tie [new_inst sg13g2_tiehi spare_${index}_tiehi $x $y]
                    set net [new_net spare_${index}_high]
                    [$tie findITerm L_HI] connect $net
                    $iterm connect $net
                    lappend spare_insts $tie
                }
                default { lappend low_pins $iterm }
            }
        }
    }
    for {set tie_index 0} {$tie_index * $tie_fanout < [llength $low_pins]} {incr tie_index} {
        set tie [new_inst sg13g2_tielo spare_${index}_tielo_$tie_index $x $y]
        set net [new_net spare_${index}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $low_pins [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend spare_insts $tie
    }
    incr index
}
global_connect
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
puts [format "spare cells: %d islands, %d cells, lattice radius %.0f um" [llength $islands] [llength $spare_insts] $spare_radius]
