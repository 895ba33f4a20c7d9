# Outline and tracks

set stage_input build/flow/synth/dcr_bank.odb
source flow/open.tcl

eliminate_dead_logic

# Ties and ABC buffers
# Each tie output gets its own cell before the buffers go, because one tie
# can drive several buffers that drive several outputs.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline fixed at RTL freeze
# The core gave 53% for the synthesized cells and macros of the frozen
# netlist, in a 1.6:1 die, on whole rows and sites. The sign-off goals hold
# the die to it, so a later netlist fills the same core further and the
# report gives its utilization. The margins are 40 um rounded up to the site
# grid (84 sites and 11 rows), so that cells, rows and tracks share one grid
# from the die origin.
set site_width 0.48
set row_height 3.78
set margin_x 40.32
set margin_y 41.58
set core_width [expr {4872 * $site_width}]
set core_height [expr {378 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Figures kept in the database for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set report [open build/flow/floorplan.txt w]
puts $report [format "cell area (synthesized, without ABC buffers)  %.1f um2" $cell_area]
puts $report [format "macro area (%d SRAMs)                        %.1f um2" $macro_count $macro_area]
puts $report [format "core                                         %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "die                                          %.2f x %.2f um" $die_width $die_height]
puts $report [format "aspect ratio (die)                           %.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization (cells plus macros over core)    %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat build/flow/floorplan.txt]

write_db build/flow/floorplan.odb
