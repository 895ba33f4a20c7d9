# Ports by interface: records west, frequency words east, AXI and scan south

set stage_input build/flow/macros.odb
source flow/open.tcl

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Strip edges by wrapper name
foreach inst [$block getInsts] {
    if {[regexp {(u_[a-z_]+_ram[0-9]?)[./]u_macro$} [$inst getName] -> wrapper]} {
        set strip($wrapper) [$inst getBBox]
    }
}
set die [$block getDieArea]
set die_right [microns [$die xMax]]

# Ports of each interface
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
set record_pins [concat clk rst_n rec_valid rec_ready [ports rec_data*]]
set frequency_pins [concat freq_valid [ports freq_channel*] [ports freq_word*]]
set axi_pins [concat axi_clk axi_aresetn [ports s_axi_*]]
set scan_pins [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]

set assigned [concat $record_pins $frequency_pins $axi_pins $scan_pins]
set unassigned {}
foreach name [ports *] {
    if {$name ni $assigned} {
        lappend unassigned $name
    }
}
if {[llength $unassigned]} {
    error "ports without an interface: $unassigned"
}

# One row of pins along an edge, cycling through the layers
# Vertical layers sit on the south edge and horizontal ones on the west and
# east edges, each on its own routing track.
proc place_row {names edge layers first step} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position $first
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $position];                     set size {1.0 0.24} }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {1.0 0.24} }
            south { set location [list $position 0];                     set size {0.24 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
        incr index
    }
}

# Records, clock and reset in the upper-west channel
# They start just below the context SRAM's pins and run downwards, so the
# record register sits beside the context read logic.
set channel_top [expr {[microns [$strip(u_ctx_ram) yMin]] - 10.0}]
place_row $record_pins west Metal3 $channel_top -2.0

# Frequency words at the middle of the east edge
set middle [expr {[microns [$die yMax]] / 2}]
set span [expr {2.0 * ([llength $frequency_pins] - 1)}]
place_row $frequency_pins east Metal3 [expr {$middle - $span / 2}] 2.0

# AXI in the corridor between u_win_ram1 and u_cov_ram0, on Metal2 and Metal4
set corridor_left [expr {[microns [$strip(u_win_ram1) xMax]] + 3.0}]
set corridor_right [expr {[microns [$strip(u_cov_ram0) xMin]] - 3.0}]
set step [expr {($corridor_right - $corridor_left) / ([llength $axi_pins] - 1)}]
place_row $axi_pins south {Metal2 Metal4} $corridor_left $step

# Scan in the corridor between u_cov_ram0 and u_cov_ram1
set corridor_left [expr {[microns [$strip(u_cov_ram0) xMax]] + 3.0}]
set corridor_right [expr {[microns [$strip(u_cov_ram1) xMin]] - 3.0}]
set centre [expr {($corridor_left + $corridor_right) / 2}]
set span [expr {2.0 * ([llength $scan_pins] - 1)}]
place_row $scan_pins south {Metal2 Metal4} [expr {$centre - $span / 2}] 2.0

write_db build/flow/pins.odb
