# Procedures shared by the stages that edit a routed database
# (flow/clock_balance.tcl, flow/postroute.tcl): extraction as at sign-off, the
# state of cells and nets before the edits, and legalizing and routing again
# only what the edits changed. The caller sets report_file and prefix (the
# stage's name, for its report files).

# Pins of every routed net, with the place and type of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Extraction as at sign-off
# The kit's OpenRCX rules with the via resistances of its layer table. Each
# extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads.
# Placement estimates are loaded first, so that nets which the repairs
# change get an estimate in place of the SPEF and not a bare wire load.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, through the SPEF's capacitance unit.
proc extract {database spef} {
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef.spef EXTRACT_RULES=$::rcx_rules EXTRACT_CUT_RESISTANCE=$::cut_resistance \
        openroad -no_init -no_splash -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
    set text [read [open $spef.spef]]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "$spef.spef has no capacitance unit of 1 PF"
        }
        set output [open ${spef}_$corner.spef w]
        puts -nonewline $output $scaled
        close $output
        read_spef -corner $corner ${spef}_$corner.spef
    }
}

# Cells and nets before the edits
proc save_state {} {
    set ::old_pins [net_pins]
    set ::old_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::old_cells [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
}

# Legalize only new and changed cells, route again the nets whose pins
# changed or moved, and repair antennas in up to antenna_rounds more
# detailed routes; returns the router's violations
proc legalize_and_route {antenna_rounds} {
    set block [ord::get_db_block]
    set old_pins $::old_pins
    set old_cells $::old_cells
    set report_file $::report_file
    # Legalize only new and changed cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Wires of nets whose pins changed or moved
    set changed 0
    dict for {name terms} [net_pins] {
        if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $terms} {
            odb::dbWire_destroy [[$block findNet $name] getWire]
            incr changed
        }
    }
    set report [open $report_file a]
    puts $report "cells added [expr {[llength [$block getInsts]] - [dict size $old_cells]}], cells kept in place [llength $locked], nets rewired $changed"
    close $report

    global_route -end_incremental -congestion_report_file build/flow/${::prefix}_congestion.rpt

    # Detailed route
    set route_options [list \
        -output_drc build/flow/${::prefix}_drc.rpt \
        -output_maze build/flow/${::prefix}_maze.log \
        -verbose 1]
    detailed_route {*}$route_options

    # Antennas on detailed routes
    set rounds 0
    while {$rounds < $antenna_rounds && [check_antennas]} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_route {*}$route_options
        incr rounds
    }
    set violations [detailed_route_num_drvs]
    check_antennas -report_file build/flow/${::prefix}_antennas.txt
    set report [open $report_file a]
    puts $report "detailed route violations: $violations"
    puts $report "antenna repair rounds after detailed route: $rounds"
    close $report
    return $violations
}
