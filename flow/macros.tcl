# SRAM rows along the north and south core edges and the west column

set stage_input build/flow/floorplan.odb
source flow/open.tcl

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Master and its pin edge
# Every signal pin of the kit's strip lies on one long edge. The edge decides
# the orientation of each row, so it is read from the LEF view.
set master [[ord::get_db] findMaster $sram_master]
set strip_width [microns [$master getWidth]]
set strip_height [microns [$master getHeight]]
set pins_low 0
set pins_high 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMax] <= [$master getHeight] / 2} {
        incr pins_low
    } else {
        incr pins_high
    }
}
if {$pins_low > 0 && $pins_high == 0} {
    set pins_south R0
    set pins_north MX
} elseif {$pins_high > 0 && $pins_low == 0} {
    set pins_south MX
    set pins_north R0
} else {
    error "$sram_master has signal pins on both long edges ($pins_low low, $pins_high high)"
}
puts "$sram_master: $pins_low signal pins on the LEF's lower edge, R0 faces them [expr {$pins_south eq "R0" ? "south" : "north"}]"

# Instances by wrapper name
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {(u_[a-z_]+_ram[0-9]?)[./]u_macro$} [$inst getName] -> wrapper]} {
        error "SRAM instance [$inst getName] is not inside a named wrapper"
    }
    set sram($wrapper) $inst
}
set north_row {u_ctx_ram u_phase_ram u_freq_ram}
set south_row {u_win_ram1 u_cov_ram0 u_cov_ram1}
set west_column {u_win_ram0}
foreach name [concat $north_row $south_row $west_column] {
    if {![info exists sram($name)]} {
        error "no SRAM instance $name in the netlist"
    }
}
if {[array size sram] != 7} {
    error "expected 7 SRAMs, found [array size sram]: [array names sram]"
}

# Corridors from the outline
# Three strips and two equal corridors fill the core width. Positions are on
# the manufacturing grid, so the corridor is rounded down to it.
set grid [microns [[[ord::get_db] getTech] getManufacturingGrid]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set corridor [expr {floor(($core_right - $core_left - 3 * $strip_width) / 2 / $grid) * $grid}]
puts [format "corridor %.3f um between strips" $corridor]
if {$corridor < 60.0} {
    error [format "corridor of %.3f um is under 60 um: the outline is too narrow for three strips" $corridor]
}

set columns [list $core_left \
    [expr {$core_left + $strip_width + $corridor}] \
    [expr {$core_right - $strip_width}]]
set north_y [expr {$core_top - $strip_height}]
set south_y $core_bottom
set west_y [expr {round(($core_bottom + $core_top - $strip_height) / 2 / $grid) * $grid}]

foreach name $north_row x $columns {
    place_macro -macro_name [$sram($name) getName] -location [list $x $north_y] -orientation $pins_south -exact
}
foreach name $south_row x $columns {
    place_macro -macro_name [$sram($name) getName] -location [list $x $south_y] -orientation $pins_north -exact
}
place_macro -macro_name [$sram(u_win_ram0) getName] -location [list $core_left $west_y] -orientation $pins_south -exact
foreach name [array names sram] {
    $sram($name) setPlacementStatus FIRM
}

# Keep-outs
# The pin edge keeps 4 um, enough for the capture registers to sit at the
# pins, and the other edges keep 10 um for the power straps and the routes
# that turn around the strip.
set pin_halo 4.0
set edge_halo 10.0
proc keep_out {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$core xMin], round($x0 * $dbu))}] [expr {max([$core yMin], round($y0 * $dbu))}] \
        [expr {min([$core xMax], round($x1 * $dbu))}] [expr {min([$core yMax], round($y1 * $dbu))}]]
    return $blockage
}
foreach name [concat $north_row $west_column] {
    set box [$sram($name) getBBox]
    keep_out [expr {[microns [$box xMin]] - $edge_halo}] [expr {[microns [$box yMin]] - $pin_halo}] \
        [expr {[microns [$box xMax]] + $edge_halo}] [expr {[microns [$box yMax]] + $edge_halo}]
}
foreach name $south_row {
    set box [$sram($name) getBBox]
    keep_out [expr {[microns [$box xMin]] - $edge_halo}] [expr {[microns [$box yMin]] - $edge_halo}] \
        [expr {[microns [$box xMax]] + $edge_halo}] [expr {[microns [$box yMax]] + $pin_halo}]
}

# Corridors stay free of cells
# They carry the south-edge pins and the supply straps between the strips,
# and cells there would crowd the mouths of the channels.
foreach {west east} {0 1 1 2} {
    set x0 [expr {[lindex $columns $west] + $strip_width}]
    set x1 [lindex $columns $east]
    keep_out $x0 $north_y $x1 $core_top
    keep_out $x0 $south_y $x1 [expr {$south_y + $strip_height}]
}

# Rows under the strips and keep-outs
cut_rows -halo_width_x $edge_halo -halo_width_y $pin_halo

set report [open build/flow/macros.txt w]
puts $report [format "corridor %.3f um" $corridor]
foreach name [lsort [array names sram]] {
    set box [$sram($name) getBBox]
    puts $report [format "%-12s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$sram($name) getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
puts [exec cat build/flow/macros.txt]

write_db build/flow/macros.odb
