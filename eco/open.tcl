# Libraries of the updated kit, database, constraints and procedures shared by
# the ECO's stages. The caller sets input (the database to read), eco_dir and
# kit_dir, and report_file.
#
# The frozen design's scripts stay as they are, so that make rebuilds the
# frozen database unchanged. Parts of flow/open.tcl and flow/postroute.tcl are
# therefore repeated here, with the updated kit's files.

set ::clock_tree_built 1
file mkdir $eco_dir

# Libraries of the updated kit, with the SRAM views of the installed one
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

read_db $input
read_sdc constraints/dcr_bank_flow.sdc
source $kit_dir/setRC.tcl
source flow/fanout_report.tcl

# Capacitance spread of the corners
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so the estimates here do the same.
set rc_text [read [open $kit_dir/setRC.tcl]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {line layer resistance capacitance} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} [regexp -all -inline {set_wire_rc -(\w+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banned_cells {sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $banned_cells]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc report_line {text} {
    set report [open $::report_file a]
    puts $report $text
    close $report
}

# Figures for the report
proc report_figures {title} {
    report_line "\n$title"
    report_line [format "setup WNS %.3f ns, TNS %.2f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    report_line [format "hold WNS %.3f ns, TNS %.2f ns" [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    report_check_types -max_slew -max_capacitance -violators -max_count 100 >> $::report_file
    report_fanout_violators $::report_file
}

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

# Place, orientation and master of every instance
proc cell_states {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    return $cells
}

# Extraction as at sign-off, with the updated kit's rules
# The rules with the via resistances of the kit's layer table. Each
# extraction runs in a session of its own, because it rewrites the wires of
# the database that it reads in a form that the detailed router misreads.
# Sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, through the SPEF's capacitance unit. Placement estimates are
# loaded first, so that nets which a repair changes get an estimate in place
# of the SPEF.
set rcx_rules $kit_dir/rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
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

# Hold without losing setup
# Hold cells stay off the nets between the ports and their port buffers,
# where they lengthen the pin wire past the antenna ratio.
proc repair_hold {} {
    set port_nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "SIGNAL" && [llength [$db_net getBTerms]] > 0} {
            lappend port_nets $net
        }
    }
    set_dont_touch $port_nets
    repair_timing -hold -hold_margin 0.05
    unset_dont_touch $port_nets
}

# Legalize only new and changed cells
# Cells that keep their place and master are locked, so that only new and
# resized cells move. Returns the number of cells kept in place.
proc legalize_changed {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"} {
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
    return [llength $locked]
}

# Wires of nets whose pins changed or moved
# Returns the number of nets whose wires were removed.
proc unwire_changed {pins} {
    set changed 0
    dict for {name terms} [net_pins] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $terms} {
            odb::dbWire_destroy [[$::block findNet $name] getWire]
            incr changed
        }
    }
    return $changed
}

# Incremental global route, detailed route and antenna repair of the nets
# without wires. Returns the detailed router's violations.
proc route_changes {name} {
    global_route -end_incremental -congestion_report_file $::eco_dir/${name}_congestion.rpt
    set route_options [list \
        -output_drc $::eco_dir/${name}_drc.rpt \
        -output_maze $::eco_dir/${name}_maze.log \
        -verbose 1]
    detailed_route {*}$route_options
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_route {*}$route_options
        incr rounds
    }
    set violations [detailed_route_num_drvs]
    check_antennas -report_file $::eco_dir/${name}_antennas.txt
    report_line "detailed route violations: $violations"
    report_line "antenna repair rounds after detailed route: $rounds"
    return $violations
}

# End of a round: legalize the changed cells, route the changed nets, write
# NAME_eco.odb, extract it and report its timing. Stops the stage on a banned
# cell or on routing violations. unwired counts nets that the round unwired
# before.
proc finish_round {name cells pins unwired} {
    set kept [legalize_changed $cells]
    set changed [unwire_changed $pins]
    report_line "cells kept in place $kept, nets rewired [expr {$changed + $unwired}]"
    set violations [route_changes $name]
    write_db $::eco_dir/${name}_eco.odb

    extract $::eco_dir/${name}_eco.odb $::eco_dir/${name}_eco
    report_figures "after, extracted with the updated kit's rules"
    report_checks -path_delay max -format end -group_path_count 5 >> $::report_file
    report_checks -path_delay min -format end -group_path_count 5 >> $::report_file
    puts [exec cat $::report_file]
    final_checks $violations
}

# Stops the stage on a banned cell or on routing violations
proc final_checks {violations} {
    set left {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::banned_cells} {
            lappend left [$inst getName]
        }
    }
    if {[llength $left]} {
        puts "banned cells left: $left"
        exit 1
    }
    if {$violations > 0} {
        puts "detailed route ends with $violations violations"
        exit 1
    }
}
