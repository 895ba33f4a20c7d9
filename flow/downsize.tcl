# Power recovery after routing: cells on paths with setup margin made smaller
# Sourced by flow/postroute.tcl on extracted parasitics, after its repairs.
#
# A logic cell is taken one drive strength down (nand2_2 to nand2_1) where every path through it keeps at least the floor of setup slack
# at the slow corner, as this session sees it. The floor leaves the
# kit-update ECO its margin. On the updated kit as sign-off extracts it, the
# 1.0 frozen database lost 0.221 ns of setup on its worst path (+0.174 to
# -0.047 ns), and the first routed 1.1 build 0.351 ns (+0.161 to -0.190 ns).
# That build was downsized at a floor of 0.30 ns and 53 of its downsized
# cells ended on paths that failed on the updated kit, because this session
# times the nets that the repairs changed on placement estimates, which read
# its worst path 0.136 ns better (0.297 ns) than the extraction after
# routing did (0.161 ns). The floor is therefore 0.60 ns: the larger loss,
# the session's optimism and about 0.1 ns for the ECO's own repair. The
# downsize_check stage times the result on the updated kit.
#
# Never touched: the clock trees, SRAM taps and registers (any cell with a
# pin on a clock net, so that no clock arrival moves),
# hold cells (hold repair's delay gates and buffers, which hold needs), port
# buffers (port budgets), antenna, tie and fill cells.

# Master one drive strength below, or "" where the family has none
proc smaller_master {name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [$master getName] -> other]
                && $other < $drive && $other > $best_drive} {
                set best [$master getName]
                set best_drive $other
            }
        }
    }
    return $best
}

# Cells that may be made smaller
proc downsize_candidates {} {
    global block
    set banned {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
        sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2}
    set smaller [dict create]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [string match hold* [$inst getName]]} continue
        if {[string match sg13g2_dlygate* $master] || [string match sg13g2_antenna* $master]} continue
        if {![dict exists $smaller $master]} {
            dict set smaller $master [smaller_master $master]
        }
        set target [dict get $smaller $master]
        if {$target eq "" || $target in $banned} continue
        # Buffers and inverters, and cells driving more than four loads or a
        # net over 100 um across, stay as they are: once swapped, a cell's
        # nets are timed on placement estimates in this session, which for
        # such nets are too optimistic. At a floor of 0.60 ns two repair
        # buffers (fanout27727, place25032) ended on paths that failed on
        # the updated kit.
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} continue
        set skip 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads 0
            set xs {}
            set ys {}
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isOutputSignal]} {
                    incr loads
                }
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
            if {$loads > 4 || $span > 100.0} {
                set skip 1
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            if {[$net getSigType] eq "CLOCK"} {
                set skip 1
            }
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend candidates [list $inst $target]
        }
    }
    return $candidates
}

# Worst setup slack of any path through a cell, in ns; a cell with no timed
# path reads as 1e9
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew at the loads of a cell's output, in ns
proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# Rounds from a wide slack band down to the floor; each swaps the whole band,
# then undoes every swap whose cell ended below the floor, over 0.45 ns of
# slew, or with new slew or capacitance violations in the design.
proc downsize_cells {floor} {
    set swapped 0
    foreach band {2.0 1.0 0.5 0.2 0.0} {
        sta::worst_slack_cmd max
        set slew_count [sta::max_slew_violation_count]
        set cap_count [sta::max_capacitance_violation_count]
        set batch {}
        foreach entry [downsize_candidates] {
            lassign $entry inst target
            if {[cell_slack $inst] < $floor + $band} continue
            lappend batch [list $inst [[$inst getMaster] getName] $target]
        }
        foreach entry $batch {
            lassign $entry inst original target
            $inst swapMaster [[ord::get_db] findMaster $target]
        }
        sta::worst_slack_cmd max
        set undone {}
        foreach entry $batch {
            lassign $entry inst original target
            if {[cell_slack $inst] < $floor || [output_slew $inst] > 0.45} {
                lappend undone $entry
            }
        }
        foreach entry $undone {
            lassign $entry inst original target
            $inst swapMaster [[ord::get_db] findMaster $original]
        }
        sta::worst_slack_cmd max
        set kept [expr {[llength $batch] - [llength $undone]}]
        if {[sta::max_slew_violation_count] > $slew_count || [sta::max_capacitance_violation_count] > $cap_count} {
            # The band's kept swaps made new electrical violations: all undone
            foreach entry $batch {
                lassign $entry inst original target
                $inst swapMaster [[ord::get_db] findMaster $original]
            }
            sta::worst_slack_cmd max
            set kept 0
        }
        puts [format "downsizing band %.1f ns above the %.2f ns floor: %d tried, %d kept" $band $floor [llength $batch] $kept]
        incr swapped $kept
    }
    return $swapped
}
