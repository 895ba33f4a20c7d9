# Port slacks of a final database at one corner in functional mode, either
# flat (openroad, the database with the sign-off constraints) or through its
# Liberty model (OpenSTA, a wrapper around the model with the view SDC)

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set role $::env(ROLE)
set work $views/work

# Worst setup and hold slack through each data port, with the data arrival
# time of that path
proc port_slacks {} {
    set slacks [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk axi_clk}} continue
        set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set path [find_timing_paths $through $port -path_delay $side -group_path_count 1]
            if {[llength $path] != 1} continue
            dict set slacks $name $side [list [get_property $path slack] [sta::time_sta_ui [$path data_arrival_time]]]
        }
    }
    return $slacks
}

source flow/corner_libraries.tcl
if {$role eq "flat"} {
    read_liberty $cell_liberty
    read_liberty $sram_liberty
    read_db $::env(VIEWS_INPUT)
    read_spef $views/dcr_bank_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/dcr_bank_func.sdc
    set output [open $work/flat_slacks_$corner.tcl w]
    puts $output [list set flat [port_slacks]]
    close $output

    # Wrapper around the model, with the block's ports as buses
    set buses [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "    [dict get $directions $base] ${range}$base;"
        lappend connections "        .$base\($base\)"
    }
    set output [open $work/model_wrapper.v w]
    puts $output "module dcr_bank_wrapper ([join [dict keys $buses] {, }]);"
    puts $output [join $declarations \n]
    puts $output "    dcr_bank u_block (\n[join $connections ",\n"]\n    );"
    puts $output "endmodule"
    close $output
    exit
}

# Model, and the cell library for the drivers that the SDC names
read_liberty $cell_liberty
read_liberty $views/dcr_bank_$corner.lib
read_verilog $work/model_wrapper.v
link_design dcr_bank_wrapper
read_sdc $views/dcr_bank_func_$corner.sdc

source $work/flat_slacks_$corner.tcl
set model [port_slacks]

# Difference of slack as a share of the flat path's data arrival time
set limit 2.0
set failed 0
set output [open $work/model_check_$corner.txt w]
puts $output [format "%-20s %-4s %10s %10s %10s %8s" port side flat_slack model_slack arrival diff_pct]
dict for {name sides} $flat {
    dict for {side figures} $sides {
        lassign $figures flat_slack arrival
        if {![dict exists $model $name $side]} {
            puts $output "$name $side: no path through the model"
            set failed 1
            continue
        }
        set model_slack [lindex [dict get $model $name $side] 0]
        set share [expr {100.0 * abs($model_slack - $flat_slack) / abs($arrival)}]
        if {$share > $limit} {
            set failed 1
        }
        puts $output [format "%-20s %-4s %10.4f %10.4f %10.4f %8.2f" $name $side $flat_slack $model_slack $arrival $share]
    }
}
close $output
if {$failed} {
    puts "FAIL $views/dcr_bank_$corner.lib: a port differs from the flat timing by more than $limit% (work/model_check_$corner.txt)"
    exit 1
}
puts "PASS $views/dcr_bank_$corner.lib"
