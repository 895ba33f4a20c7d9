# Spare cells of a database held to the specification (Spare cells)
# openroad -exit scripts/check_spares.tcl, from the project's root, with
# DATABASE and REPORT in the environment. REFERENCE names an earlier database
# whose spares must stand unchanged in this one. USED lists the spares that a
# metal ECO has wired into the logic, which may have loads.

foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used [expr {[info exists ::env(USED)] ? $::env(USED) : {}}]

set failures {}
proc miss {text} {
    lappend ::failures $text
    puts "MISS $text"
}

set banned {sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set keep_outs [lmap blockage [$block getBlockages] {$blockage getBBox}]
set rows [lmap row [$block getRows] {$row getBBox}]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares by island
set spares {}
set islands [dict create]
set logic {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
        lappend spares $inst
        dict lappend islands $island $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]} continue
    lappend logic [center $inst]
}
if {![llength $spares]} {
    miss "no spare cells in $::env(DATABASE)"
}

# Each spare: mix, place and connections
set kinds [dict create]
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
        miss "$name is $master, which the kit update bans"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        miss "$name is [$inst getPlacementStatus], not FIRM"
    }
    set box [$inst getBBox]
    set on_row 0
    foreach row $rows {
        if {[$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] && [$box yMin] == [$row yMin]} {
            set on_row 1
        }
    }
    if {!$on_row} {
        miss "$name is off the rows"
    }
    foreach keep_out $keep_outs {
        if {[$box xMax] > [$keep_out xMin] && [$box xMin] < [$keep_out xMax] && [$box yMax] > [$keep_out yMin] && [$box yMin] < [$keep_out yMax]} {
            miss "$name stands on a keep-out"
        }
    }
    if {[string match sg13g2_tie* $master]} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            miss "$name drives nothing"
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > 8} {
            miss "tie net [$net getName] has $loads loads, over 8"
        }
        continue
    }
    dict incr kinds $master
    set wired [expr {$name in $used}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && !$wired} {
                miss "$name/$pin drives [$net getName]"
            }
            continue
        }
        if {$net eq "NULL"} {
            miss "$name/$pin is open"
            continue
        }
        if {$pin eq "CLK"} {
            if {[$net getSigType] ne "CLOCK"} {
                miss "$name/CLK is on [$net getName], not a clock net"
            }
            continue
        }
        if {$wired} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            miss "$name/$pin is on [$net getName], not on a tie cell"
        }
    }
    if {[[$inst getMaster] isSequential]} {
        if {[$inst isDoNotTouch]} {
            miss "$name is a dont_touch flop"
        }
    } elseif {!$wired && ![$inst isDoNotTouch]} {
        miss "$name is not dont_touch"
    }
}

# Distance from every logic cell to the nearest island
set limit [expr {150.0 * $dbu}]
set centers [lmap inst $spares {center $inst}]
set worst 0
set worst_point {}
foreach point $logic {
    lassign $point x y
    set best 1e12
    foreach spare $centers {
        set distance [expr {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_point $point
    }
}
if {[llength $spares] && $worst > $limit} {
    miss [format "a logic cell at (%.1f, %.1f) um is %.1f um from the nearest spare, over 150 um" \
        [expr {[lindex $worst_point 0] / double($dbu)}] [expr {[lindex $worst_point 1] / double($dbu)}] [expr {$worst / double($dbu)}]]
}

# Spares unchanged against the reference
if {[info exists ::env(REFERENCE)]} {
    set reference [odb::dbDatabase_create]
    odb::read_db $reference $::env(REFERENCE)
    set count 0
    foreach inst [[[$reference getChip] getBlock] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr count
        set now [$block findInst [$inst getName]]
        if {$now eq "NULL"} {
            miss "[$inst getName] is gone"
            continue
        }
        if {[[$now getMaster] getName] ne [[$inst getMaster] getName] || [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
            miss "[$inst getName] changed from [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
        }
    }
    if {$count != [llength $spares]} {
        miss "$count spares in the reference, [llength $spares] here"
    }
}

# Report
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr placed
    }
}
set report [open $::env(REPORT) w]
puts $report "database $::env(DATABASE)"
puts $report [format "islands %d, spare cells %d (%.2f%% of %d placed cells), area %.0f um2" \
    [dict size $islands] [llength $spares] [expr {100.0 * [llength $spares] / $placed}] $placed $area]
puts $report "logic spares: $kinds"
if {[llength $spares]} {
    puts $report [format "worst distance from a logic cell to a spare: %.1f um (%d logic cells)" [expr {$worst / double($dbu)}] [llength $logic]]
}
foreach failure $failures {
    puts $report "MISS $failure"
}
puts $report [expr {[llength $failures] ? "SPARES FAIL ([llength $failures])" : "SPARES PASS"}]
close $report
puts [exec cat $::env(REPORT)]
if {[llength $failures]} {
    exit 1
}
