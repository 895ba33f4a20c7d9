# Liberty timing model of a final database at one corner, functional mode

set corner $::env(CORNER)
set database $::env(VIEWS_INPUT)
set views $::env(VIEWS_DIR)

source flow/corner_libraries.tcl
read_liberty $cell_liberty
read_liberty $sram_liberty
read_db $database
read_spef $views/dcr_bank_$corner.spef
read_sdc $views/work/model_$corner.sdc

set model $views/dcr_bank_$corner.lib
write_timing_model -library_name dcr_bank_$corner $model

# Setup and hold with on-chip variation
# write_timing_model sets the derates aside, so its setup and hold values are
# nominal, and a chip-level derate does not reach a check. Each input's values
# are measured again here with the derates of the sign-off constraints: the
# late data delay from the port less the early clock latency plus the
# register's setup, and the late clock latency less the early data delay plus
# the register's hold. Under a -ignore_clock_latency bound (the resets) the
# latency is left out, as the bound leaves it out. The delay arcs stay nominal
# and take the chip's own derates.
proc check_value {port edge side} {
    set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        return {}
    }
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set latency [expr {[$path_end is_path_delay] ? 0.0 : [sta::time_sta_ui [$path_end target_clk_delay]]}]
    set check [sta::time_sta_ui [$path_end margin]]
    set start [lindex [[$path_end path] pins] end]

    # A property query can start a new search, which frees the path ends
    set data [expr {$arrival - [get_property $start arrival_${side}_$edge]}]
    return [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
}

set input [open $model]
set text [read $input]
close $input
set pin_start "\n    pin(\""
set blocks [split [string map [list $pin_start \x00] $text] \x00]
set edited [list [lindex $blocks 0]]
set changed 0
foreach block [lrange $blocks 1 end] {
    set name [string range $block 0 [expr {[string first "\"" $block] - 1}]]
    foreach {type side} {setup_rising max hold_rising min} {
        set pattern [format {(timing_type : %s;\s+rise_constraint\(scalar\) \{\s+values\(")([-0-9.]+)("\);\s+\}\s+fall_constraint\(scalar\) \{\s+values\(")([-0-9.]+)} $type]
        if {![regexp $pattern $block]} continue
        set port [get_ports $name]
        set rise [check_value $port rise $side]
        set fall [check_value $port fall $side]
        if {$rise eq "" || $fall eq ""} {
            error "$name has a $type arc in the model and no path in the database"
        }
        regsub $pattern $block [format {\1%.5f\3%.5f} $rise $fall] block
        incr changed
    }
    lappend edited $block
}
if {!$changed} {
    error "no setup or hold arc in $model"
}
set output [open $model w]
puts -nonewline $output [join $edited $pin_start]
close $output
puts "setup and hold arcs measured with derates: $changed"
