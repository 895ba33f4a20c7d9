# Outline from the synthesized netlist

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

# Core for 53% utilization in a 1.6:1 die
# The margins are 40 um rounded up to the site grid (84 sites and 11 rows),
# so that cells, rows and tracks share one grid from the die origin.
set utilization 0.53
set aspect 1.6
set site_width 0.48
set row_height 3.78
set margin_x 40.32
set margin_y 41.58
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set stretch [expr {$aspect * 2 * $margin_y - 2 * $margin_x}]
set exact_height [expr {(-$stretch + sqrt($stretch * $stretch + 4 * $aspect * $core_target)) / (2 * $aspect)}]

# Whole rows and sites: of the two row counts around the exact height, the
# one nearer the target area is taken.
set best_error {}
foreach rows [list [expr {floor($exact_height / $row_height)}] [expr {ceil($exact_height / $row_height)}]] {
    set height [expr {$rows * $row_height}]
    set width [expr {round(($aspect * ($height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
    set error [expr {abs($width * $height - $core_target)}]
    if {$best_error eq {} || $error < $best_error} {
        set best_error $error
        set core_height $height
        set core_width $width
    }
}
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
