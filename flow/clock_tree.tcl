# Clock trees of clk and axi_clk, built level by level from the registers up
# Sourced by flow/cts.tcl after the SRAM clock pins are taken off the root
# nets. The structure is derived in the specification (Clock tree).

# Buffer sizes, smallest first
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Largest load of each buffer, in fF, for a slew well inside the 150 ps
# clock-pin limit at the typical corner
set buffer_loads {sg13g2_buf_2 45 sg13g2_buf_4 90 sg13g2_buf_8 180 sg13g2_buf_16 360}

# Estimated clock wire capacitance per micron (Metal4, slow corner)
set wire_ff_per_um [expr {0.166 * 1.12}]

# Fanout limit of the kit, the clock nets included, and of the upper levels,
# which keep one load free for an SRAM tap
set fanout_limit 8
set upper_fanout 7

# Trunk repeater spacing, in microns
set trunk_spacing 600.0

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock input capacitance in fF, from the typical Liberty
set clock_pin_ff {sg13g2_buf_2 2.6 sg13g2_buf_4 3.7 sg13g2_buf_8 8.6 sg13g2_buf_16 17.0 sg13g2_slgcp_1 5.0}

proc input_ff {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[dict exists $::clock_pin_ff [$master getName]]} {
        return [dict get $::clock_pin_ff [$master getName]]
    }
    return 2.9
}

# Sinks as {x y iterm}
proc sink_item {iterm} {
    return [list {*}[iterm_point $iterm] $iterm]
}

# Recursive bisection into groups of at most limit items, cut across the
# wider side so that each group stays compact
proc split_groups {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set parts [expr {($count + $limit - 1) / $limit}]
    set left_parts [expr {$parts / 2}]
    set left_count [expr {round(double($count) * $left_parts / $parts)}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    return [concat \
        [split_groups [lrange $sorted 0 [expr {$left_count - 1}]] $limit] \
        [split_groups [lrange $sorted $left_count end] $limit]]
}

# Groups refined after bisection
# Bisection cuts by count, so a group at the edge of a cut can take items
# from two separate clumps. A few rounds then move each item to a nearer
# group that has room, or swap it with an item of that group where the two
# together come nearer to their groups.
proc distance {item point} {
    expr {abs([lindex $item 0] - [lindex $point 0]) + abs([lindex $item 1] - [lindex $point 1])}
}

proc cluster_groups {items limit} {
    set groups [split_groups $items $limit]
    set count [llength $groups]
    for {set round 0} {$round < 6 && $count > 1} {incr round} {
        set centres [lmap group $groups {centroid $group}]
        set changes 0
        for {set from 0} {$from < $count} {incr from} {
            for {set index 0} {$index < [llength [lindex $groups $from]]} {incr index} {
                if {[llength [lindex $groups $from]] < 2} break
                set item [lindex $groups $from $index]
                set own [distance $item [lindex $centres $from]]
                set best_gain 5.0
                set best {}
                for {set to 0} {$to < $count} {incr to} {
                    if {$to == $from} continue
                    set there [distance $item [lindex $centres $to]]
                    if {$there + $best_gain >= $own} continue
                    if {[llength [lindex $groups $to]] < $limit} {
                        set best_gain [expr {$own - $there}]
                        set best [list $to -1]
                        continue
                    }
                    set other_index 0
                    foreach other [lindex $groups $to] {
                        set gain [expr {$own - $there + [distance $other [lindex $centres $to]] - [distance $other [lindex $centres $from]]}]
                        if {$gain > $best_gain} {
                            set best_gain $gain
                            set best [list $to $other_index]
                        }
                        incr other_index
                    }
                }
                if {![llength $best]} continue
                lassign $best to other_index
                set source [lindex $groups $from]
                set target [lindex $groups $to]
                if {$other_index < 0} {
                    lappend target $item
                    set source [lreplace $source $index $index]
                    incr index -1
                } else {
                    set other [lindex $target $other_index]
                    set target [lreplace $target $other_index $other_index $item]
                    set source [lreplace $source $index $index $other]
                }
                lset groups $from $source
                lset groups $to $target
                incr changes
            }
        }
        if {$changes == 0} break
    }
    return $groups
}

# Leaves over one clump of registers
# A leaf whose registers still fall into separate clumps after refinement
# (a few registers of a gate far from the rest) is cut where they lie more
# than the gap below apart, so that no leaf drives a wire between clumps.
set leaf_gap 100.0

proc split_clumps {items gap} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $items]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            if {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis] > $gap} {
                return [concat [split_clumps [lrange $sorted 0 [expr {$index - 1}]] $gap] \
                    [split_clumps [lrange $sorted $index end] $gap]]
            }
        }
    }
    return [list $items]
}

proc leaf_groups {items limit} {
    set groups {}
    foreach group [cluster_groups $items $limit] {
        lappend groups {*}[split_clumps $group $::leaf_gap]
    }
    return $groups
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    set count [llength $items]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Smallest buffer for the loads of a group driven from (x, y)
proc buffer_for {items x y} {
    set load 0.0
    foreach item $items {
        lassign $item item_x item_y iterm
        set load [expr {$load + [input_ff $iterm] + $::wire_ff_per_um * (abs($item_x - $x) + abs($item_y - $y))}]
    }
    foreach {master limit} $::buffer_loads {
        if {$load <= $limit} {
            return $master
        }
    }
    return sg13g2_buf_16
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# A buffer at the centroid of a group, or at the point given, driving it;
# returns its input as an item
proc add_buffer {prefix items {point {}}} {
    global block tree_index
    if {[llength $point]} {
        lassign $point x y
    } else {
        lassign [centroid $items] x y
    }
    set master [buffer_for $items $x $y]
    set name ${prefix}_$tree_index
    incr tree_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    place_at $buffer $x $y
    return [list $x $y [$buffer findITerm A]]
}

# Levels of buffers over a set of items until at most one fanout remains;
# returns the items of the top level and the number of levels added
proc build_levels {prefix items} {
    set levels 0
    while {[llength $items] > $::fanout_limit} {
        set items [lmap group [cluster_groups $items $::fanout_limit] {add_buffer $prefix $group}]
        incr levels
    }
    return [list $items $levels]
}

# One clock domain: gated groups first, each under its gate, then the free
# registers, then the levels above, where a gate joins at the level that its
# own subtree reaches, so that every register sits behind the same number of
# stages.
proc build_clock_tree {clock_port prefix} {
    global block fanout_limit
    set root_net [[$block findBTerm $clock_port] getNet]
    set gates {}
    set free {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates [$iterm getInst]
        } else {
            lappend free [sink_item $iterm]
        }
    }

    # Orphans by level: nodes whose parent is still to be built
    array set orphans {}

    # Gated groups
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
                lappend sinks [sink_item $iterm]
            }
        }
        if {[llength $sinks] == 0} {
            error "clock gate [$gate getName] drives no register"
        }
        set leaves [lmap group [leaf_groups $sinks $fanout_limit] {add_buffer ${prefix}_leaf $group}]
        lassign [build_levels ${prefix}_branch $leaves] tops levels
        set level [expr {$levels + 2}]

        # The gate drives a single buffer, since its own drive is that of a
        # buf_1 and its load limit 0.3 pF. The buffer stands beside the gate,
        # so that the gate never drives a long wire.
        if {[llength $tops] > 1} {
            set tops [list [add_buffer ${prefix}_gated $tops [iterm_point [$gate findITerm GCLK]]]]
            incr level
        }
        # The gate stays where the pre-tree repair put it, at the centroid of
        # its registers (flow/repair.tcl), so that the enable wire that the
        # repair sized for stays as it was. A lone buffer below it that stands
        # away from it is moved beside it and sized again.
        set iterm [lindex $tops 0 2]
        lassign [iterm_point [$gate findITerm GCLK]] gate_x gate_y
        if {[distance [lindex $tops 0] [list $gate_x $gate_y]] > 20.0} {
            set top [$iterm getInst]
            set loads [lmap load [net_loads [[$top findITerm X] getNet]] {sink_item $load}]
            place_at $top $gate_x $gate_y
            $top swapMaster [[ord::get_db] findMaster [buffer_for $loads $gate_x $gate_y]]
        }
        $iterm disconnect
        $iterm connect $gated_net
        lappend orphans($level) [sink_item [$gate findITerm CLK]]
    }

    # Free registers
    if {[llength $free]} {
        set orphans(1) [lmap group [leaf_groups $free $fanout_limit] {add_buffer ${prefix}_leaf $group}]
    }

    # Levels above
    set level 1
    while {1} {
        set higher 0
        foreach key [array names orphans] {
            if {$key > $level && [llength $orphans($key)]} {
                set higher 1
            }
        }
        if {![info exists orphans($level)]} {
            set orphans($level) {}
        }
        set items $orphans($level)
        if {[llength $items] == 1 && !$higher} {
            break
        }
        # Upper levels keep one load free for an SRAM clock tap
        set limit [expr {$level >= 2 ? $::upper_fanout : $fanout_limit}]
        foreach group [cluster_groups $items $limit] {
            if {[llength $group] == 0} continue
            lappend orphans([expr {$level + 1}]) [add_buffer ${prefix}_level[expr {$level + 1}] $group]
        }
        incr level
    }
    set top [lindex $orphans($level) 0]

    # Trunk from the port to the top of the tree
    set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $::dbu}]
    lassign $top top_x top_y
    set length [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]
    set repeaters [expr {int(ceil($length / $::trunk_spacing))}]
    set current $top
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index - 1) / $repeaters}]
        set x [expr {$port_x + ($top_x - $port_x) * $fraction}]
        set y [expr {$port_y + ($top_y - $port_y) * $fraction}]
        set name ${prefix}_trunk_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set iterm [lindex $current 2]
        $iterm disconnect
        $iterm connect $net
        place_at $buffer [expr {max($x, 45.0)}] $y
        set current [list $x $y [$buffer findITerm A]]
    }
    set iterm [lindex $current 2]
    $iterm disconnect
    $iterm connect $root_net
    place_parents $clock_port $prefix
    return $level
}

# Parents between their input and their loads
# Each branch and level buffer, from the top down, moves to the median of
# its loads and its own driver, which gives the least wire from the driver
# through it to its loads. At the centroid of its loads alone a parent far
# from its driver made the loads near the driver's side go out and back.
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc place_parents {clock_port prefix} {
    global block
    set queue [list [[$block findBTerm $clock_port] getNet]]
    set moved 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver_point ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_point [iterm_point $iterm]
            }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_slgcp_1"} {
                lappend queue [[$inst findITerm GCLK] getNet]
                continue
            }
            if {![string match sg13g2_buf_* $master]} continue
            set output [[$inst findITerm X] getNet]
            lappend queue $output
            if {$driver_point eq "" || ![regexp "^${prefix}_(branch|level\\d+)_\\d+\$" [$inst getName]]} continue
            set loads [lmap load [net_loads $output] {sink_item $load}]
            set x [median [concat [lmap load $loads {lindex $load 0}] [lindex $driver_point 0]]]
            set y [median [concat [lmap load $loads {lindex $load 1}] [lindex $driver_point 1]]]
            place_at $inst $x $y
            $inst swapMaster [[ord::get_db] findMaster [buffer_for $loads $x $y]]
            incr moved
        }
    }
    return $moved
}

# Slow-corner rise arrival of clk or axi_clk at a pin, in ns
proc pin_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners slow]} {
            return [expr {[dict get $corners slow] * 1e9}]
        }
    }
    return ""
}

# Late gated branches
# A gate whose registers are spread far gets long wires below it, and its
# branch arrives a stage or more after the others that join the same net.
# Such a gate is fed from one level higher, where that net has a free load,
# so that its own wires take up the delay of the stage that it skips.
proc branch_mean {iterm} {
    set times [lmap load [subtree_registers $iterm] {pin_arrival [iterm_pin $load]}]
    return [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock gates of one port's tree
proc tree_gates {clock_port} {
    global block
    set gates {}
    set queue [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_slgcp_1"} {
                lappend gates $inst
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $gates
}

proc promote_late_gates {clock_port margin} {
    sta::worst_slack_cmd max
    set moved 0
    foreach inst [tree_gates $clock_port] {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set siblings {}
        foreach load [net_loads $net] {
            if {$load ne $clock_pin} {
                lappend siblings [branch_mean $load]
            }
        }
        if {![llength $siblings]} continue
        set late [expr {[branch_mean $clock_pin] - [::tcl::mathop::+ {*}$siblings] / [llength $siblings]}]
        if {$late < $margin} continue

        # The net that feeds the buffer driving this one
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set upper [[$driver findITerm A] getNet]
        if {[llength [net_loads $upper]] >= $::upper_fanout} continue
        if {[$upper getBTerms] ne "" && [llength [$upper getBTerms]]} continue
        $clock_pin disconnect
        $clock_pin connect $upper
        incr moved
        puts [format "%s fed one level higher, its branch was %.3f ns late" [$inst getName] $late]
    }
    if {$moved} {
        estimate_parasitics -placement
    }
    return $moved
}

# Branch balancing
# From the leaves up, the branches that join at one net are brought to the
# latest of them by making the buffers at their heads smaller, one size a
# round, and a lone late branch gets a larger head first. A gate has one
# size only, so its branch is adjusted at the buffer that the gate drives.
# A step that overshoots, or takes a clock pin over the slew limit, is undone.
proc subtree_registers {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
        return [list $iterm]
    }
    set output [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    set found {}
    foreach load [[[$inst findITerm $output] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lappend found {*}[subtree_registers $load]
    }
    return $found
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Resizable head of the branch that starts at a load of a clock net
proc branch_head {iterm prefix} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        set loads {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] == 1} {
            return [branch_head [lindex $loads 0] $prefix]
        }
        return ""
    }
    if {[regexp "^${prefix}_(leaf|branch|gated|level\\d+)_\\d+\$" [$inst getName]]} {
        return $inst
    }
    return ""
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set worst [expr {max($worst, [get_property [iterm_pin $load] slew_max])}]
    }
    return $worst
}

proc balance_branches {clock_port prefix threshold slew_limit} {
    global block sizes

    # Clock nets by depth from the port
    set depths [dict create]
    set queue [list [list [[$block findBTerm $clock_port] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        dict lappend depths $depth $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            } elseif {$master eq "sg13g2_slgcp_1"} {
                lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
            }
        }
    }

    set total 0
    foreach depth [lsort -integer -decreasing [dict keys $depths]] {
        # Branches of each net: head cell and register pins
        set joins {}
        foreach net [dict get $depths $depth] {
            set branches {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set registers [lmap load [subtree_registers $iterm] {iterm_pin $load}]
                lappend branches [list [branch_head $iterm $prefix] $registers]
            }
            if {[llength $branches] > 1} {
                lappend joins $branches
            }
        }
        for {set round 0} {$round < 8} {incr round} {
            sta::worst_slack_cmd max
            set changes {}
            set faster {}
            foreach branches $joins {
                set means {}
                foreach branch $branches {
                    set times [lmap pin [lindex $branch 1] {pin_arrival $pin}]
                    lappend means [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
                }
                set latest [tcl::mathfunc::max {*}$means]

                # A lone late branch is made faster first, one size up, as far
                # as the next latest branch
                set order [lsort -real -decreasing $means]
                set next [lindex $order 1]
                if {$latest > $next + $threshold} {
                    set branch [lindex $branches [lsearch -real -exact $means $latest]]
                    set head [lindex $branch 0]
                    if {$head ne ""} {
                        set index [lsearch $sizes [[$head getMaster] getName]]
                        if {$index < [llength $sizes] - 1} {
                            lappend faster $head [lindex $sizes [expr {$index + 1}]] [[$head getMaster] getName] [lindex $branch 1] $next
                            set latest $next
                        }
                    }
                }
                foreach branch $branches mean $means {
                    set head [lindex $branch 0]
                    if {$head eq "" || $mean > $latest - $threshold} continue
                    set index [lsearch $sizes [[$head getMaster] getName]]
                    if {$index <= 0 || [worst_load_slew $head] > $slew_limit / 2.0} continue
                    lappend changes $head [lindex $sizes [expr {$index - 1}]] [[$head getMaster] getName] [lindex $branch 1] $latest
                }
            }
            if {![llength $changes] && ![llength $faster]} break
            foreach {inst smaller larger registers latest} $changes {
                $inst swapMaster [[ord::get_db] findMaster $smaller]
            }
            foreach {inst larger smaller registers next} $faster {
                $inst swapMaster [[ord::get_db] findMaster $larger]
            }
            estimate_parasitics -placement
            sta::worst_slack_cmd max

            # A step that overshot the latest branch of its net, or took a
            # load over the slew limit, is undone
            set undone 0
            foreach {inst smaller larger registers latest} $changes {
                set times [lmap pin $registers {pin_arrival $pin}]
                set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
                if {$mean > $latest + $threshold / 2.0 || [worst_load_slew $inst] > $slew_limit} {
                    $inst swapMaster [[ord::get_db] findMaster $larger]
                    incr undone
                }
            }
            foreach {inst larger smaller registers next} $faster {
                set times [lmap pin $registers {pin_arrival $pin}]
                set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
                if {$mean < $next - $threshold / 2.0} {
                    $inst swapMaster [[ord::get_db] findMaster $smaller]
                    incr undone
                }
            }
            if {$undone} {
                estimate_parasitics -placement
            }
            set steps [expr {([llength $changes] + [llength $faster]) / 5}]
            incr total [expr {$steps - $undone}]
            if {$undone == $steps} break
        }
    }
    puts [format "branch balancing %s: %d size steps" $prefix $total]
}

# Clock-pin slew
# Any tree buffer whose loads still see more than the limit is made larger,
# so that no clock pin comes near the sign-off limit after routing and the
# post-route stage has no clock driver to replace.
proc repair_tree_slew {prefix slew_limit} {
    global block sizes
    set total 0
    for {set round 0} {$round < 4} {incr round} {
        sta::worst_slack_cmd max
        set resized 0
        foreach inst [$block getInsts] {
            if {![regexp "^${prefix}_(leaf|branch|gated|level\\d+|trunk)_\\d+\$" [$inst getName]]} continue
            if {[worst_load_slew $inst] <= $slew_limit} continue
            set index [lsearch $sizes [[$inst getMaster] getName]]
            if {$index < [llength $sizes] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
                incr resized
            }
        }
        if {$resized == 0} break
        incr total $resized
        estimate_parasitics -placement
    }
    puts [format "clock-pin slew %s: %d buffers made larger" $prefix $total]
}
