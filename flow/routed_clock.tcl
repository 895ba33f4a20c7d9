# Clock tree balancing on extracted parasitics, for flow/postroute.tcl
# Sources flow/clock_tree.tcl for the tree's shared procedures.

source flow/clock_tree.tcl

# The routed tree's SPEF is loaded when these run (flow/clock_balance.tcl).
# In the first routed build of release 1.1 the clk spread at the slow corner
# was 0.382 ns at the tree stage on placement estimates and 0.619 ns after
# routing, with a few late leaves (u_intake's op registers, 0.39 ns through a
# buf_4 leaf) and an early tail of small gated branches. Each round centres
# a window on the median arrival: the late side gets larger leaf buffers, the
# early side one small buffer ahead of the highest branch that lies wholly
# below the window. A first version that anchored the window at the latest
# register delayed 4,451 of the 4,820 registers with 35 buffers and ended at
# 0.330 ns. These and the SRAM taps' delay buffers are the only buffers of
# the clk tree whose job is delay, 50 at most.

# Register clock pins below a clock port, with their slow arrivals
proc tree_register_arrivals {clock_port} {
    global block
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach iterm [net_loads [[$block findBTerm $clock_port] getNet]] {
        foreach load [subtree_registers $iterm] {
            # Registers only: SRAM clock pins and the antenna cells that the
            # router put on clock nets are left out.
            if {[[$load getMTerm] getName] ne "CLK" || [[[$load getInst] getMaster] isBlock]} continue
            set time [pin_arrival [iterm_pin $load]]
            if {$time ne ""} {
                dict set arrivals $load $time
            }
        }
    }
    return $arrivals
}

# Registers below a load of a clock net, with their arrivals
proc head_times {iterm arrivals} {
    set times {}
    foreach load [subtree_registers $iterm] {
        if {[dict exists $arrivals $load]} {
            lappend times [dict get $arrivals $load]
        }
    }
    return $times
}

# Output of a tree cell, or "" for a register
proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        return [$inst findITerm GCLK]
    }
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm X]
    }
    return ""
}

# Highest heads whose registers all arrive before low and stay at or below
# high once delayed by delay: {head-iterm earliest latest}
proc early_heads {iterm arrivals low high delay} {
    set times [head_times $iterm $arrivals]
    if {![llength $times] || [tcl::mathfunc::min {*}$times] >= $low} {
        return {}
    }
    set output [tree_output [$iterm getInst]]
    if {$output eq ""} {
        return {}
    }
    if {[tcl::mathfunc::max {*}$times] + $delay <= $high} {
        return [list [list $iterm [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]]
    }
    set found {}
    foreach load [net_loads [$output getNet]] {
        lappend found {*}[early_heads $load $arrivals $low $high $delay]
    }
    return $found
}

# Delay buffer for a head: a light input (a gate, a small buffer) takes a
# buf_1, a buf_8 input a buf_2 and a buf_16 input a buf_4, so that each
# adds about one small stage
proc delay_master {iterm} {
    set master [[$iterm getInst] getMaster]
    switch -- [$master getName] {
        sg13g2_buf_16 { return sg13g2_buf_4 }
        sg13g2_buf_8 { return sg13g2_buf_2 }
        default { return sg13g2_buf_1 }
    }
}

# One round of balancing against a window of width target centred on the
# median register arrival: the leaf buffer of every register above the
# window one size larger (its parent where the leaf is at the largest
# size), and a delay buffer ahead of each highest branch that lies wholly
# below the window and stays inside it once delayed by the estimate.
# Returns {resized inserted spread}.
proc balance_round {clock_port prefix target delay_budget} {
    global block sizes
    set arrivals [tree_register_arrivals $clock_port]
    set times [lsort -real [dict values $arrivals]]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set low [expr {$median - $target / 2.0}]
    set high [expr {$median + $target / 2.0}]
    puts [format "routed %s: %d registers, earliest %.3f, median %.3f, latest %.3f, spread %.3f ns" \
        $clock_port [llength $times] $earliest $median $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $target} {
        return [list 0 0 [expr {$latest - $earliest}]]
    }

    # Late side
    set resized 0
    set done {}
    dict for {load time} $arrivals {
        if {$time <= $high} continue
        set cell ""
        foreach other [[$load getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set cell [$other getInst]
            }
        }
        # Of the leaf and its parent, the one that takes longer from its input
        # to the next pin down the late path, its own delay and its output
        # wire, and can still grow: a leaf far from its parent is late
        # through the parent's wire, which only a larger parent shortens.
        set choice ""
        set longest -1.0
        set level 0
        set next_pin [iterm_pin $load]
        while {$cell ne "" && $level < 2 && [regexp "^${prefix}_(leaf|branch|gated|level\\d+)_\\d+\$" [$cell getName]]} {
            set input_pin [iterm_pin [$cell findITerm A]]
            set stage [expr {[pin_arrival $next_pin] - [pin_arrival $input_pin]}]
            if {[lsearch $sizes [[$cell getMaster] getName]] < [llength $sizes] - 1 && $stage > $longest} {
                set choice $cell
                set longest $stage
            }
            set parent ""
            foreach other [[[$cell findITerm A] getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set parent [$other getInst]
                }
            }
            set next_pin $input_pin
            set cell $parent
            incr level
        }
        set cell $choice
        if {$cell eq "" || $cell in $done || ![regexp "^${prefix}_(leaf|branch|gated|level\\d+)_\\d+\$" [$cell getName]]} continue
        lappend done $cell
        set position [lsearch $sizes [[$cell getMaster] getName]]
        $cell swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$position + 1}]]]
        incr resized
    }

    # Early side
    set inserted 0
    set arrivals [tree_register_arrivals $clock_port]
    set heads {}
    foreach iterm [net_loads [[$block findBTerm $clock_port] getNet]] {
        lappend heads {*}[early_heads $iterm $arrivals $low $high 0.2]
    }
    foreach entry $heads {
        if {$::delay_index >= $delay_budget} break
        lassign $entry iterm
        # The buffer stands at the head that it delays, on a net of its own
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [delay_master $iterm]] ${prefix}_delay_$::delay_index]
        set delayed [odb::dbNet_create $block ${prefix}_delayed_$::delay_index]
        $delayed setSigType CLOCK
        $iterm disconnect
        $iterm connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr ::delay_index
        incr inserted
    }
    return [list $resized $inserted [expr {$latest - $earliest}]]
}
