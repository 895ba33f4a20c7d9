# Corners at which the hold cells of a routed database are needed, an estimate

# DATABASE, CLASSES (the instance classes that scripts/power_by_cause.tcl
# wrote for that database), PARASITICS (sign-off's parasitics folder of that
# database), KIT_DIR (an updated kit's folder, with lib/) and OUTPUT (the
# table, .rst; a CSV and the figures of each hold cell go beside it) may be
# given in the environment.
set database build/flow/final/dcr_bank.odb
set classes_file build/power_by_cause/dcr_bank.classes.tsv
set parasitics_dir build/signoff/dcr_bank/parasitics
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set output_file build/power_by_cause/dcr_bank_hold.rst
foreach {name variable} {DATABASE database CLASSES classes_file PARASITICS parasitics_dir OUTPUT output_file} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
if {[info exists ::env(KIT_DIR)]} {
    set lib_dir $::env(KIT_DIR)/lib
}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set inputs [list $database $classes_file]
dict for {corner name} $corners {
    lappend inputs $parasitics_dir/$name.spef $lib_dir/sg13g2_stdcell_$name.lib \
        $sram_dir/lib/${sram_master}_[dict get $sram_corners $corner].lib
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "$file not found"
    }
}
file mkdir [file dirname $output_file]

# Corners, parasitics and constraints as at sign-off
# The SPEF files carry sign-off's capacitance spread in their unit.
define_corners {*}[dict keys $corners]
dict for {corner name} $corners {
    read_liberty -corner $corner $lib_dir/sg13g2_stdcell_$name.lib
    read_liberty -corner $corner $sram_dir/lib/${sram_master}_[dict get $sram_corners $corner].lib
}
read_db $database
dict for {corner name} $corners {
    read_spef -corner $corner $parasitics_dir/$name.spef
}
set ::clock_tree_built 1
read_sdc constraints/dcr_bank_func.sdc

# Hold cells and their classes
set hold_class [dict create]
set input [open $classes_file]
set header [gets $input]
if {$header ne "instance\tgroup\tclass"} {
    error "$classes_file: unexpected header '$header'"
}
set line_number 1
while {[gets $input line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        error "$classes_file:$line_number: [llength $fields] fields in '$line'"
    }
    lassign $fields name group class
    if {$group eq "hold"} {
        dict set hold_class $name $class
    }
}
close $input
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] != [dict size $hold_class]} {
    error "$database has [llength $hold_cells] hold cells, $classes_file [dict size $hold_class]"
}
foreach cell $hold_cells {
    if {![dict exists $hold_class [get_full_name $cell]]} {
        error "[get_full_name $cell] has no class in $classes_file"
    }
}

# Worst hold slack of each corner, to compare with sign-off's
dict for {corner name} $corners {
    set worst ""
    foreach end [find_timing_paths -path_delay min -scenes $corner] {
        if {$worst eq "" || [$end slack] < $worst} {
            set worst [$end slack]
        }
    }
    puts [format "worst hold slack at %s: %.4f ns" $corner [expr {$worst * 1e9}]]
}

# Need of each hold cell
# The worst hold path through the cell is taken at each corner. Without the
# hold cells on that path its slack would be its slack less their delays,
# so the cell is needed at a corner where that comes out negative. This
# leaves out the load and wire that removing them would change.
set needs [dict create]
set margins [dict create]
set chains 0
set cell_lines [list "instance\tclass\tslow_slack_ns\tslow_hold_delay_ns\tfast_slack_ns\tfast_hold_delay_ns\tneeded_at"]
foreach cell $hold_cells {
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set need {}
    set figures {}
    foreach corner [dict keys $corners] {
        set worst ""
        foreach end [find_timing_paths -through $pin -path_delay min -scenes $corner] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            set need untimed
            lappend figures - -
            continue
        }
        set added 0.0
        set previous ""
        set cells_on_path 0
        foreach point [get_property $worst points] {
            set point_pin [get_property $point pin]
            set owner [get_full_name [$point_pin instance]]
            if {$previous ne "" && [lindex $previous 0] eq $owner && [dict exists $hold_class $owner]} {
                set added [expr {$added + [get_property $point arrival] - [lindex $previous 1]}]
                incr cells_on_path
            }
            set previous [list $owner [get_property $point arrival]]
        }
        if {$cells_on_path > 1} {
            incr chains
        }
            lappend figures [format %.4f [expr {[$worst slack] * 1e9}]] [format %.4f $added]
        set without [expr {[$worst slack] * 1e9 - $added}]
        foreach {bound label} {0 "below 0" 0.05 "0 to 0.05 ns" 0.1 "0.05 to 0.1 ns" 0.2 "0.1 to 0.2 ns" 1e9 "0.2 ns and over"} {
            if {$without < $bound} {
                dict incr margins [list $corner $label]
                break
            }
        }
        if {$without < 0} {
            lappend need $corner
        }
    }
    if {"untimed" in $need} {
        set need untimed
    } elseif {$need eq ""} {
        set need neither
    } elseif {[llength $need] == 2} {
        set need "slow and fast"
    }
    dict set needs $name $need
    lappend cell_lines [join [list $name [dict get $hold_class $name] {*}$figures $need] \t]
}
set output [open [file rootname $output_file].cells.tsv w]
puts $output [join $cell_lines \n]
close $output

# Counts by class and corner
set columns {"slow and fast" slow fast neither untimed}
set counts [dict create]
dict for {name class} $hold_class {
    dict incr counts [list $class [dict get $needs $name]]
    dict incr counts [list total [dict get $needs $name]]
}
set sorted [lsort -dictionary -unique [dict values $hold_class]]
set classes [concat [lsearch -all -inline $sorted "scan stitch*"] [lsearch -all -inline -not $sorted "scan stitch*"] total]

set headings {Class Cells "Slow and fast" "Slow only" "Fast only" Neither Untimed}
set body {}
set csv_lines [list "class,cells,slow_and_fast,slow_only,fast_only,neither,untimed"]
foreach class $classes {
    set values [lmap column $columns {expr {[dict exists $counts [list $class $column]] ? [dict get $counts [list $class $column]] : 0}}]
    set cells [tcl::mathop::+ {*}$values]
    lappend body [list $class $cells {*}$values]
    lappend csv_lines [join [list "\"$class\"" $cells {*}$values] ,]
}

source [file join [file dirname [info script]] rst_table.tcl]

set title "Hold cells by the corner that needs them (estimate)"
set output [open $output_file w]
puts $output $title
puts $output [string repeat = [string length $title]]
puts $output ""
puts $output "Generated by scripts/hold_by_cause.tcl from $database, $classes_file and $parasitics_dir."
puts $output ""
write_table $output $headings $body

# Slack without the hold cells, against the margin that hold repair keeps
set title "Slack of the worst path through each hold cell without its hold cells"
puts $output ""
puts $output $title
puts $output [string repeat - [string length $title]]
puts $output ""
set body {}
foreach label {"below 0" "0 to 0.05 ns" "0.05 to 0.1 ns" "0.1 to 0.2 ns" "0.2 ns and over"} {
    lappend body [list $label {*}[lmap corner [dict keys $corners] {
        expr {[dict exists $margins [list $corner $label]] ? [dict get $margins [list $corner $label]] : 0}
    }]]
}
write_table $output [list "Slack without" {*}[dict keys $corners]] $body
close $output

set output [open [file rootname $output_file].csv w]
puts $output [join $csv_lines \n]
close $output
puts "[llength $hold_cells] hold cells, $chains worst paths with more than one hold cell"
puts "written $output_file, [file rootname $output_file].csv and [file rootname $output_file].cells.tsv"
