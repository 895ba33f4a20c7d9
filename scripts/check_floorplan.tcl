# Floorplan, pin, layer and scan targets held against a placed database
# openroad -exit scripts/check_floorplan.tcl, with DATABASE in the environment
# (default build/flow/placed.odb), from the project's root. Exits 1 on any miss
# that tb/pending does not list.

set database build/flow/placed.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
if {![file exists $database]} {
    error "no database $database"
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_db $database
read_sdc constraints/dcr_bank_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each miss has a key. A key listed in tb/pending is a known, open miss:
# it is printed but does not fail the check.
set pending {}
if {![file exists tb/pending]} {
    error "no pending list tb/pending"
}
set channel [open tb/pending]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(floorplan\.\S+)} $line -> key]} {
        lappend pending $key
    }
}
close $channel
set misses 0
proc miss {key text} {
    global misses pending
    if {$key in $pending} {
        puts "OPEN ($key, tb/pending): $text"
        return
    }
    puts "MISS ($key): $text"
    incr misses
}
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline: 1.6:1, long side east-west, core 40 um inside on the site grid
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $ratio]
if {abs($ratio - 1.6) > 0.01} {
    miss floorplan.outline [format "die ratio %.4f is not 1.6" $ratio]
}
foreach {side margin} [list west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
        south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
    if {[microns $margin] < 40.0 || [microns $margin] > 42.0} {
        miss floorplan.outline [format "core margin on the %s side is %.2f um, not 40 to 42" $side [microns $margin]]
    }
}

# Outline fixed at RTL freeze, and its utilization
# The die must stay the frozen one, and the synthesized cells and macros must
# fill 53% of its core, within half a point.
set frozen_die {2419.20 1512.00}
if {abs([microns [$die dx]] - [lindex $frozen_die 0]) > 0.005 || abs([microns [$die dy]] - [lindex $frozen_die 1]) > 0.005} {
    miss floorplan.outline [format "die %.2f x %.2f um is not the outline fixed at RTL freeze, %.2f x %.2f um" \
        [microns [$die dx]] [microns [$die dy]] {*}$frozen_die]
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_property [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    miss floorplan.utilization "the database has no synthesized areas from the floorplan stage"
} else {
    set planned [expr {100 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    puts [format "utilization at the floorplan %.2f%%" $planned]
    if {abs($planned - 53.0) > 0.5} {
        miss floorplan.utilization [format "utilization %.2f%% of the synthesized cells and macros is not 53%%" $planned]
    }
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "utilization as placed %.2f%%" [expr {100 * $placed_area / $core_area}]]

# Macros: rows, orientation by pin edge, grid, corridors
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {(u_[a-z_]+_ram[0-9]?)[./]u_macro$} [$inst getName] -> wrapper]} {
        miss floorplan.macros "SRAM [$inst getName] is not inside a named wrapper"
        continue
    }
    set sram($wrapper) $inst
}
set north_row {u_ctx_ram u_phase_ram u_freq_ram}
set south_row {u_win_ram1 u_cov_ram0 u_cov_ram1}
set expected [lsort [concat $north_row $south_row u_win_ram0]]
if {[lsort [array names sram]] ne $expected} {
    miss floorplan.macros "SRAMs found: [lsort [array names sram]], expected $expected"
}

# The side that the signal pins face, from the placed pin shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMax] <= ([$box yMin] + [$box yMax]) / 2} {
            incr low
        } else {
            incr high
        }
    }
    if {$low && !$high} {
        return south
    } elseif {$high && !$low} {
        return north
    }
    return mixed
}

foreach name [array names sram] {
    set inst $sram($name)
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss floorplan.macros "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        miss floorplan.macros "$name has orientation [$inst getOrient], not R0 or MX"
    }
    if {[$box getDX] <= [$box getDY]} {
        miss floorplan.macros "$name stands upright, not east-west"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        miss floorplan.macros "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss floorplan.macros "$name lies outside the core"
    }
    foreach other [array names sram] {
        if {$other eq $name} continue
        set second [$sram($other) getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            miss floorplan.macros "$name overlaps $other"
        }
    }
    set side [pin_side $inst]
    set wanted [expr {$name in $south_row ? "north" : "south"}]
    if {$side ne $wanted} {
        miss floorplan.macros "$name pins face $side, not $wanted"
    }
}

if {[array size sram] == 7} {
    foreach name $north_row {
        if {[[$sram($name) getBBox] yMax] != [$core yMax]} {
            miss floorplan.macros "$name is not flush with the top core edge"
        }
    }
    foreach name $south_row {
        if {[[$sram($name) getBBox] yMin] != [$core yMin]} {
            miss floorplan.macros "$name is not flush with the bottom core edge"
        }
    }
    foreach name {u_ctx_ram u_win_ram1 u_win_ram0} {
        if {[[$sram($name) getBBox] xMin] != [$core xMin]} {
            miss floorplan.macros "$name is not flush with the west core edge"
        }
    }
    foreach name {u_freq_ram u_cov_ram1} {
        if {[[$sram($name) getBBox] xMax] != [$core xMax]} {
            miss floorplan.macros "$name is not flush with the east core edge"
        }
    }
    set west [$sram(u_win_ram0) getBBox]
    if {[$west yMin] < [[$sram(u_win_ram1) getBBox] yMax] || [$west yMax] > [[$sram(u_ctx_ram) getBBox] yMin]} {
        miss floorplan.macros "u_win_ram0 is not between the rows"
    }

    # Corridors, derived from the outline and free of cells
    set strip_width [[$sram(u_ctx_ram) getBBox] getDX]
    set derived [expr {([$core dx] - 3 * $strip_width) / 2.0}]
    set corridors {}
    foreach row [list $north_row $south_row] {
        foreach {left right} [list [lindex $row 0] [lindex $row 1] [lindex $row 1] [lindex $row 2]] {
            set box_left [$sram($left) getBBox]
            set box_right [$sram($right) getBBox]
            set gap [expr {[$box_right xMin] - [$box_left xMax]}]
            puts [format "corridor %s to %s %.3f um" $left $right [microns $gap]]
            if {[microns $gap] < 60.0} {
                miss floorplan.corridors [format "corridor between %s and %s is %.3f um, under 60 um" $left $right [microns $gap]]
            }
            if {abs($gap - $derived) > $grid} {
                miss floorplan.corridors [format "corridor between %s and %s is %.3f um, not (core width - 3 strips)/2 = %.3f um" \
                    $left $right [microns $gap] [microns $derived]]
            }
            lappend corridors [list [$box_left xMax] [$box_left yMin] [$box_right xMin] [$box_left yMax]]
        }
    }

    # Keep-outs: no cell in a corridor or within the halos (4 um on the pin edge, 10 um elsewhere)
    set keep_outs $corridors
    foreach name [array names sram] {
        set box [$sram($name) getBBox]
        set pin [expr {round(4.0 * $dbu)}]
        set edge [expr {round(10.0 * $dbu)}]
        if {$name in $south_row} {
            lappend keep_outs [list [expr {[$box xMin] - $edge}] [$box yMin] [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $pin}]]
        } else {
            lappend keep_outs [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $pin}] [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $edge}]]
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach area $keep_outs {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                if {$intruders < 5} {
                    puts "  [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) is in a keep-out"
                }
                incr intruders
                break
            }
        }
    }
    if {$intruders} {
        miss floorplan.keepouts "$intruders cells lie in corridors or macro halos"
    }
}

# Pins by interface
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        return {}
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[array size sram] == 7} {
    set upper_west [list [[$sram(u_win_ram0) getBBox] yMax] [[$sram(u_ctx_ram) getBBox] yMin]]
    set central [list [[$sram(u_cov_ram0) getBBox] yMax] [[$sram(u_phase_ram) getBBox] yMin]]
    set axi_corridor [list [[$sram(u_win_ram1) getBBox] xMax] [[$sram(u_cov_ram0) getBBox] xMin]]
    set scan_corridor [list [[$sram(u_cov_ram0) getBBox] xMax] [[$sram(u_cov_ram1) getBBox] xMin]]
    set layers_used(axi) {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set place [pin_place $name]
        if {$place eq {}} {
            miss floorplan.pins "port $name has no single pin shape"
            continue
        }
        lassign $place layer x0 y0 x1 y1
        if {[regexp {^(rec_|clk$|rst_n$)} $name]} {
            set interface records
            set ok [expr {$x0 == [$die xMin] && $layer eq "Metal3" && $y0 >= [lindex $upper_west 0] && $y1 <= [lindex $upper_west 1]}]
        } elseif {[regexp {^freq_} $name]} {
            set interface frequency
            set ok [expr {$x1 == [$die xMax] && $layer eq "Metal3" && $y0 >= [lindex $central 0] && $y1 <= [lindex $central 1]}]
        } elseif {[regexp {^(s_axi_|axi_clk$|axi_aresetn$)} $name]} {
            set interface axi
            set ok [expr {$y0 == [$die yMin] && $layer in {Metal2 Metal4} && $x0 >= [lindex $axi_corridor 0] && $x1 <= [lindex $axi_corridor 1]}]
            lappend layers_used(axi) $layer
        } elseif {[regexp {^(scan_|test_mode$)} $name]} {
            set interface scan
            set ok [expr {$y0 == [$die yMin] && $layer in {Metal2 Metal4} && $x0 >= [lindex $scan_corridor 0] && $x1 <= [lindex $scan_corridor 1]}]
        } else {
            miss floorplan.pins "port $name belongs to no interface"
            continue
        }
        if {!$ok} {
            miss floorplan.pins [format "%s pin %s on %s at (%.2f, %.2f) is off its edge, channel or layer" \
                $interface $name $layer [microns $x0] [microns $y0]]
        }
    }
    foreach layer {Metal2 Metal4} {
        if {$layer ni $layers_used(axi)} {
            miss floorplan.pins "no AXI pin on $layer"
        }
    }
}

# Layers: signals up to Metal5, supplies on TopMetal1, nothing on TopMetal2
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    miss floorplan.layers "supply pin [$bterm getName] on $layer, not TopMetal1"
                }
            } elseif {$layer in {TopMetal1 TopMetal2}} {
                miss floorplan.layers "signal pin [$bterm getName] on $layer, above Metal5"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    miss floorplan.layers "supply net [$net getName] has a shape on TopMetal2"
                    break
                }
            }
        }
    }
}
set routing_settings 0
foreach script [glob flow/*.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach {line layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
        incr routing_settings
        set top [lindex [split $layers -] end]
        if {$top ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
            miss floorplan.layers "$script routes signals up to $top"
        }
    }
}
if {!$routing_settings} {
    miss floorplan.layers "no flow script sets the signal routing layers"
}

# Scan chains: 8, each inside one clock domain, the clk chains first
# Spare flops (spare_*) stay out of the chains, because their data and scan
# inputs are tied until a metal ECO uses one; scripts/check_spares.tcl holds
# them to their own rules.
set clocks {clk axi_clk}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
foreach clock $clocks {
    set flops($clock) 0
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set domain([$inst getName]) $clock
            incr flops($clock)
        }
    }
}
if {[array size domain] != $scan_flops} {
    miss floorplan.chains "[array size domain] of $scan_flops scan flops are clocked by clk or axi_clk"
}

set enable [[$block findBTerm scan_en] getNet]
set chained {}
set chain_clocks {}
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set clock ""
    while {1} {
        if {$net eq "NULL"} break
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$next ne ""} {
                    miss floorplan.chains "chain $index forks at [$net getName]"
                }
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        incr length
        set last $next
        lappend chained [$next getName]
        set flop_clock [expr {[info exists domain([$next getName])] ? $domain([$next getName]) : "no clock"}]
        if {$clock eq ""} {
            set clock $flop_clock
        } elseif {$flop_clock ne $clock} {
            miss floorplan.chains "chain $index ($clock) holds [$next getName] of $flop_clock"
        }
        if {[[$next findITerm SCE] getNet] ne $enable} {
            miss floorplan.chains "[$next getName] is not shifted by scan_en"
        }
        set net [[$next findITerm Q] getNet]
        if {[llength $chained] > $scan_flops} {
            miss floorplan.chains "chain $index loops"
            break
        }
    }
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {$length == 0} {
        miss floorplan.chains "chain $index is not stitched"
        continue
    }
    if {$output ne $net} {
        miss floorplan.chains "chain $index does not end on scan_out\[$index\]"
    }
    foreach bterm [[[$last findITerm D] getNet] getBTerms] {
        if {[$bterm getName] in {rst_n axi_aresetn}} {
            miss floorplan.chains "chain $index ends on the synchronizer stage [$last getName]"
        }
    }
    puts "chain $index $clock $length flops"
    lappend lengths($clock) $length
    lappend chain_clocks $clock
}
if {[llength $chained] != $scan_flops || [llength [lsort -unique $chained]] != [llength $chained]} {
    miss floorplan.chains "[llength $chained] flops in chains of $scan_flops scan flops"
}
set expected {}
foreach clock $clocks {
    if {[info exists lengths($clock)]} {
        lappend expected {*}[lrepeat [llength $lengths($clock)] $clock]
    }
}
if {$chain_clocks ne $expected} {
    miss floorplan.chains "chain domains run [join $chain_clocks {, }], not the clk chains first"
}

# Chain lengths
# The best split of the eight chains between the domains is the one whose
# longest chain, with the chains of each domain balanced, is shortest.
set best_longest 0
set best_splits {}
for {set clk_chains 1} {$clk_chains < 8} {incr clk_chains} {
    set axi_chains [expr {8 - $clk_chains}]
    set longest [expr {max(($flops(clk) + $clk_chains - 1) / $clk_chains, ($flops(axi_clk) + $axi_chains - 1) / $axi_chains)}]
    puts "split $clk_chains clk / $axi_chains axi_clk chains: longest chain $longest flops"
    if {$best_splits eq {} || $longest < $best_longest} {
        set best_longest $longest
        set best_splits [list $clk_chains/$axi_chains]
    } elseif {$longest == $best_longest} {
        lappend best_splits $clk_chains/$axi_chains
    }
}
puts "scan flops: $flops(clk) clk, $flops(axi_clk) axi_clk; best split [join $best_splits { or }], longest chain $best_longest flops"

set found_longest 0
foreach clock $clocks {
    if {![info exists lengths($clock)]} {
        miss floorplan.chain_length "no chain holds $clock flops"
        continue
    }
    set shortest [tcl::mathfunc::min {*}$lengths($clock)]
    set longest [tcl::mathfunc::max {*}$lengths($clock)]
    set found_longest [expr {max($found_longest, $longest)}]
    puts "$clock: [llength $lengths($clock)] chains of $shortest to $longest flops"
    if {$longest - $shortest > 1} {
        miss floorplan.chain_length "$clock chains run from $shortest to $longest flops, more than one flop apart"
    }
}
puts "chains found: longest chain $found_longest flops"
if {$found_longest > $best_longest} {
    miss floorplan.chain_length "longest chain has $found_longest flops, the best split [join $best_splits { or }] allows $best_longest"
}

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check passed"
