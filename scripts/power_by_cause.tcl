# Workload power of a routed database by cause, from sign-off's per-instance power

# DATABASE, INSTANCES (sign-off's power/instances.tsv of that database) and
# OUTPUT (the table, .rst; the CSV and the instance classes go beside it) may
# be given in the environment.
set database build/flow/final/dcr_bank.odb
set instances_file build/signoff/dcr_bank/power/instances.tsv
set output_file build/power_by_cause/dcr_bank.rst
foreach {name variable} {DATABASE database INSTANCES instances_file OUTPUT output_file} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
foreach file [list $database $instances_file] {
    if {![file isfile $file]} {
        error "$file not found"
    }
}
set stem [file rootname $output_file]
file mkdir [file dirname $output_file]

# Cell functions come from the typical Liberty, the corner of sign-off's power
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $database
set block [ord::get_db_block]

# Sign-off's power of each instance
set power [dict create]
set totals {0.0 0.0 0.0 0.0}
set input [open $instances_file]
set header [gets $input]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$instances_file: unexpected header '$header'"
}
set line_number 1
while {[gets $input line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "$instances_file:$line_number: [llength $fields] fields in '$line'"
    }
    set values [lrange $fields 2 5]
    foreach value $values {
        if {![string is double -strict $value]} {
            error "$instances_file:$line_number: '$value' is no number"
        }
    }
    set name [lindex $fields 0]
    if {[dict exists $power $name]} {
        error "$instances_file:$line_number: $name appears twice"
    }
    dict set power $name $values
    set totals [lmap sum $totals value $values {expr {$sum + $value}}]
}
close $input

# Kinds of master
# Registers are what the timer calls edge-triggered registers, less the
# SRAMs. A clock gate is any other cell with a clock input.
set register_masters {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend register_masters [get_property $cell ref_name]
    }
}
set register_masters [lsort -unique $register_masters]
proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return sram
    }
    switch [$master getType] {
        CORE_SPACER { return fill }
        CORE_ANTENNACELL { return antenna }
    }
    if {$name in $::register_masters} {
        return register
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return gate
        }
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    if {$inputs == 0} {
        return tie
    }
    set lib_cell [get_lib_cells -quiet */$name]
    if {$lib_cell eq ""} {
        error "$name has no Liberty cell"
    }
    if {[get_property $lib_cell is_buffer]} {
        return buffer
    }
    if {[get_property $lib_cell is_inverter]} {
        return inverter
    }
    return logic
}

# Instances, their pins and the drivers of the nets
set kind_of [dict create]
set inst_kind [dict create]
set inst_name [dict create]
set inst_inputs [dict create]
set inst_outputs [dict create]
set net_driver [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $kind_of $master]} {
        dict set kind_of $master [master_kind $master]
    }
    set kind [dict get $kind_of $master]
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} {
        error "$name of $database is not in $instances_file"
    }
    dict set inst_kind $inst $kind
    dict set inst_name $inst $name
    if {$kind eq "fill"} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $net
            dict set net_driver $net $inst
        } else {
            lappend inputs [list [$mterm getName] $net]
        }
    }
    dict set inst_inputs $inst $inputs
    dict set inst_outputs $inst $outputs
}
if {[dict size $inst_kind] != [dict size $power]} {
    foreach inst [dict keys $inst_kind] {
        dict unset power [dict get $inst_name $inst]
    }
    error "[dict size $power] instances of $instances_file are not in $database, such as [lindex [dict keys $power] 0]"
}

# Units
# The unit of a cell is its top-level instance. The filter is split into its
# own sub-units, the SRAM wrappers and the reset synchronizers are grouped.
set sram_units {}
dict for {inst kind} $inst_kind {
    if {$kind eq "sram"} {
        lappend sram_units [lindex [split [dict get $inst_name $inst] .] 0]
    }
}
proc unit {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return "top level"
    }
    set top [lindex $parts 0]
    if {$top in $::sram_units} {
        return "SRAM wrappers"
    }
    if {[string match *_reset $top]} {
        return "reset synchronizers"
    }
    if {$top eq "u_filter" && [string match u_* [lindex $parts 1]]} {
        return $top.[lindex $parts 1]
    }
    return $top
}

# Output net of an instance, if any
proc output_net {inst} {
    lindex [dict get $::inst_outputs $inst] 0
}

# Clock network
# Each clock port's net is followed through buffers, inverters and clock
# gates to the register and SRAM clock pins. The level of a tree buffer is
# one more than the number of tree buffers between the port and it. The
# stage that inserted a buffer is known only from its name: the axi_clk
# delay chain, the leaf balancing and the ECO's buffers are no tree buffers
# and add no level.
set clock_class [dict create]
set register_clock [dict create]
set clock_nets [dict create]
set buffer_sinks [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
    set domain [$bterm getName]
    set queue [list [list $net 0 0 ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level gated parent
        dict set clock_nets $net $domain
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set kind [dict get $inst_kind $inst]
            if {$parent ne ""} {
                dict lappend buffer_sinks $parent $inst
            }
            if {$kind in {register sram} && [$mterm getSigType] eq "CLOCK"} {
                dict set register_clock $inst [list $domain $gated]
                continue
            }
            if {$kind eq "gate" && [$mterm getSigType] eq "CLOCK"} {
                dict set clock_class $inst [list gate $domain]
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend queue [list $next $level 1 ""]
                }
                continue
            }
            if {$kind in {buffer inverter}} {
                set name [dict get $inst_name $inst]
                set stage tree
                foreach {pattern label} {axi_clock_delay_* delay clock_balance_* balance eco_* eco} {
                    if {[string match $pattern $name]} {
                        set stage $label
                    }
                }
                set depth [expr {$stage eq "tree" ? $level + 1 : $level}]
                dict set clock_class $inst [list $stage $domain $depth $gated]
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend queue [list $next $depth $gated $inst]
                }
                continue
            }
            if {$kind eq "antenna"} {
                dict set clock_class $inst [list antenna $domain]
                continue
            }
            dict set clock_class $inst [list other $domain [[$inst getMaster] getName]]
        }
    }
}

# Clock buffers that reach nothing are dummy loads, and those that reach
# only SRAM clock pins are the SRAM taps
proc clock_reach {inst} {
    if {[dict exists $::reach $inst]} {
        return [dict get $::reach $inst]
    }
    set found {}
    if {[dict exists $::buffer_sinks $inst]} {
        foreach sink [dict get $::buffer_sinks $inst] {
            set kind [dict get $::inst_kind $sink]
            if {$kind in {buffer inverter} && [dict exists $::clock_class $sink]} {
                lappend found {*}[clock_reach $sink]
            } elseif {$kind in {register sram gate}} {
                lappend found $kind
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::reach $inst $found
    return $found
}
set reach [dict create]
dict for {inst class} $clock_class {
    if {[lindex $class 0] ni {tree delay balance eco}} continue
    set found [clock_reach $inst]
    if {![llength $found]} {
        dict set clock_class $inst [list load [lindex $class 1]]
    } elseif {$found eq "sram"} {
        dict set clock_class $inst [list sram_tap [lindex $class 1]]
    }
}

# Endpoints for the forward walk
# Every input of a register, an SRAM or a clock gate that is not its clock,
# and every output port. Scan-data inputs are told apart for the hold cells.
proc endpoint_label {inst pin} {
    set kind [dict get $::inst_kind $inst]
    if {$kind ni {register sram gate}} {
        return ""
    }
    if {[dict exists $::clock_class $inst] && [lindex [dict get $::clock_class $inst] 0] ne "gate"} {
        return ""
    }
    set mterm [[$inst getMaster] findMTerm $pin]
    if {[$mterm getSigType] eq "CLOCK"} {
        return ""
    }
    set use data
    if {$kind eq "register" && $pin in {SCD SI}} {
        set use scan
    }
    return [list $use [unit [dict get $::inst_name $inst]]]
}

# Cells that the walk passes: every cell with an output that is no register,
# SRAM, clock gate, tie or part of the clock network
set walked [dict create]
dict for {inst kind} $inst_kind {
    if {$kind in {buffer inverter logic} && ![dict exists $clock_class $inst]} {
        dict set walked $inst 1
    }
}

# Nearest endpoints of each walked cell
# A backward search from the endpoints, a level at a time. Each cell keeps
# the number of shortest paths to the endpoints of each label.
set distance [dict create]
set weights [dict create]
set reaches [dict create]
set layer {}
dict for {inst _} $walked {
    set found [dict create]
    foreach net [dict get $inst_outputs $inst] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set label [endpoint_label [$iterm getInst] [[$iterm getMTerm] getName]]
            if {$label ne ""} {
                dict incr found $label
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict incr found [list data "output ports"]
            }
        }
    }
    if {[dict size $found]} {
        dict set distance $inst 1
        dict set weights $inst $found
        dict set reaches $inst [lsort -unique [lmap label [dict keys $found] {lindex $label 0}]]
        lappend layer $inst
    }
}
set step 1
while {[llength $layer]} {
    incr step
    set next {}
    foreach inst $layer {
        foreach input [dict get $inst_inputs $inst] {
            set net [lindex $input 1]
            if {![dict exists $net_driver $net]} continue
            set driver [dict get $net_driver $net]
            if {![dict exists $walked $driver]} continue
            if {![dict exists $distance $driver]} {
                dict set distance $driver $step
                dict set weights $driver [dict create]
                lappend next $driver
            }
            if {[dict get $distance $driver] != $step} continue
            set sum [dict get $weights $driver]
            dict for {label count} [dict get $weights $inst] {
                if {[dict exists $sum $label]} {
                    dict set sum $label [expr {[dict get $sum $label] + double($count)}]
                } else {
                    dict set sum $label [expr {double($count)}]
                }
            }
            dict set weights $driver $sum
        }
    }
    set layer $next
}

# Uses (scan or data) that each walked cell reaches at any depth
set work [dict keys $reaches]
while {[llength $work]} {
    set inst [lindex $work end]
    set work [lreplace $work end end]
    foreach input [dict get $inst_inputs $inst] {
        set net [lindex $input 1]
        if {![dict exists $net_driver $net]} continue
        set driver [dict get $net_driver $net]
        if {![dict exists $walked $driver]} continue
        set before [expr {[dict exists $reaches $driver] ? [dict get $reaches $driver] : {}}]
        set after [lsort -unique [concat $before [dict get $reaches $inst]]]
        if {$after ne $before} {
            dict set reaches $driver $after
            lappend work $driver
        }
    }
}

# Unit reached by the most shortest paths, among the labels of the given uses
# On equal counts the unit that sorts first is taken. How the unit was
# chosen is left in ::choice for the log.
proc nearest_unit {labels uses} {
    set counts [dict create]
    dict for {label count} $labels {
        lassign $label use unit
        if {$use in $uses} {
            dict set counts $unit [expr {([dict exists $counts $unit] ? [dict get $counts $unit] : 0) + $count}]
        }
    }
    if {![dict size $counts]} {
        return ""
    }
    set most [tcl::mathfunc::max {*}[dict values $counts]]
    set best {}
    dict for {unit count} $counts {
        if {$count == $most} {
            lappend best $unit
        }
    }
    set best [lsort -dictionary $best]
    if {[dict size $counts] == 1} {
        set ::choice "one unit"
    } elseif {[llength $best] == 1} {
        set ::choice "most paths"
    } else {
        set ::choice "equal counts"
    }
    return [lindex $best 0]
}

# Port nets
proc on_port {net direction} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $direction && [$net getSigType] eq "SIGNAL"} {
            return 1
        }
    }
    return 0
}

# Class of every instance: group, row and sort key
proc class_of {inst} {
    set kind [dict get $::inst_kind $inst]
    set name [dict get $::inst_name $inst]
    if {$kind eq "fill"} {
        return [list other "fill cells" 4]
    }
    if {[dict exists $::clock_class $inst]} {
        set class [dict get $::clock_class $inst]
        lassign $class stage domain
        switch $stage {
            tree {
                lassign $class stage domain level gated
                if {$gated} {
                    return [list clock "$domain tree behind clock gates, level $level" [format "%s 2 %03d" $domain $level]]
                }
                return [list clock "$domain tree, level $level" [format "%s 1 %03d" $domain $level]]
            }
            delay { return [list clock "$domain delay chain (axi_clock_delay_*)" "$domain 0"] }
            balance { return [list clock "$domain leaf balancing buffers (clock_balance_*)" "$domain 3"] }
            eco { return [list clock "$domain ECO clock buffers (eco_*)" "$domain 4"] }
            load { return [list clock "$domain dummy loads" "$domain 5"] }
            gate { return [list clock "$domain clock gates" "$domain 6"] }
            sram_tap { return [list clock "SRAM clock taps" "~ 1"] }
            antenna { return [list clock "antenna diodes on clock nets" "~ 2"] }
            other { return [list clock "other cells on clock nets ([lindex $class 2])" "~ 3"] }
        }
    }
    switch $kind {
        sram { return [list sram "SRAM macros" 0] }
        antenna { return [list other "antenna diodes" 1] }
        tie { return [list other "tie cells" 3] }
        register {
            if {![dict exists $::register_clock $inst]} {
                return [list register "registers on no clock" "~"]
            }
            lassign [dict get $::register_clock $inst] domain gated
            set state [expr {$gated ? "behind a clock gate" : "free-running"}]
            set unit [unit $name]
            return [list register "$domain, $state, $unit" "$domain $gated $unit"]
        }
    }
    if {[string match hold* $name]} {
        if {![dict exists $::weights $inst]} {
            return [list hold "hold cells reaching no endpoint" "~"]
        }
        switch [dict get $::reaches $inst] {
            scan { return [list hold "scan stitch" 0] }
            data {
                set unit [nearest_unit [dict get $::weights $inst] data]
                return [list hold "functional, $unit" "2 $unit"]
            }
            default { return [list hold "scan stitch and functional" 1] }
        }
    }
    if {$kind in {buffer inverter}} {
        foreach {net direction label key} [list \
            [lindex [dict get $::inst_inputs $inst] 0 1] INPUT "input port buffers" 0 \
            [output_net $inst] OUTPUT "output port buffers" 0.5] {
            if {$net ne "" && [on_port $net $direction]} {
                return [list other $label $key]
            }
        }
    }
    if {![dict exists $::weights $inst]} {
        return [list logic "logic reaching no endpoint" "~"]
    }
    set unit [nearest_unit [dict get $::weights $inst] {data scan}]
    return [list logic $unit $unit]
}

# Sums by class
set groups {
    clock "Clock network"
    register "Registers"
    hold "Hold cells"
    logic "Other logic, by the unit that it reaches first"
    sram "SRAMs"
    other "Ports, antennas, ties and fill"
}
set rows [dict create]
set choices [dict create]
set class_lines [list "instance\tgroup\tclass"]
dict for {inst kind} $inst_kind {
    set ::choice ""
    lassign [class_of $inst] group row key
    if {$::choice ne ""} {
        dict incr choices [list $group $::choice]
    }
    set name [dict get $inst_name $inst]
    set values [dict get $power $name]
    set entry [list $group $key $row]
    if {![dict exists $rows $entry]} {
        dict set rows $entry {0 0.0 0.0 0.0 0.0}
    }
    set sums [dict get $rows $entry]
    dict set rows $entry [list [expr {[lindex $sums 0] + 1}] {*}[lmap sum [lrange $sums 1 end] value $values {expr {$sum + $value * 1e3}}]]
    lappend class_lines "$name\t$group\t$row"
}

# Rows must add up to sign-off's sum
set total_mw [expr {[lindex $totals 3] * 1e3}]
set row_total 0.0
dict for {entry sums} $rows {
    set row_total [expr {$row_total + [lindex $sums 4]}]
}
if {abs($row_total - $total_mw) > 0.01} {
    error [format "rows add up to %.4f mW, %s to %.4f mW" $row_total $instances_file $total_mw]
}

# Free-running register banks
# A bank is the register name with its bit and generate indices left out.
# Each register also gets its share of the cell that drives its clock pin,
# split evenly between the clock pins on that net.
proc instance_mw {inst} {
    expr {[lindex [dict get $::power [dict get $::inst_name $inst]] 3] * 1e3}
}
set banks [dict create]
dict for {inst kind} $inst_kind {
    if {$kind ne "register" || ![dict exists $register_clock $inst]} continue
    lassign [dict get $register_clock $inst] domain gated
    if {$gated} continue
    set name [dict get $inst_name $inst]
    regsub {\$.*$} $name {} bank
    regsub -all {\[\d+\]} $bank {[*]} bank
    set clock_net ""
    foreach input [dict get $inst_inputs $inst] {
        if {[dict exists $clock_nets [lindex $input 1]]} {
            set clock_net [lindex $input 1]
        }
    }
    set share 0.0
    if {$clock_net ne "" && [dict exists $net_driver $clock_net]} {
        set share [expr {[instance_mw [dict get $net_driver $clock_net]] / ([llength [$clock_net getITerms]] - 1)}]
    }
    set key [list $domain $bank]
    set sums [expr {[dict exists $banks $key] ? [dict get $banks $key] : {0 0.0 0.0}}]
    dict set banks $key [list [expr {[lindex $sums 0] + 1}] [expr {[lindex $sums 1] + [instance_mw $inst]}] [expr {[lindex $sums 2] + $share}]]
}

# Clock buffers by the name that their stage gave them, and by master
set buffer_names [dict create]
dict for {inst class} $clock_class {
    lassign $class stage domain
    if {$stage in {gate antenna other}} continue
    set part [dict get {tree tree delay "delay chain" balance "leaf balancing" eco ECO load "dummy loads" sram_tap "SRAM taps"} $stage]
    if {$stage eq "tree" && [lindex $class 3]} {
        set part "tree behind clock gates"
    }
    set name [dict get $inst_name $inst]
    if {![regexp {^([A-Za-z_]+?)_?[0-9]} $name -> prefix]} {
        set prefix $name
    }
    set key [list $domain $part ${prefix}*]
    set sums [expr {[dict exists $buffer_names $key] ? [dict get $buffer_names $key] : {{} 0.0}}]
    set masters [lindex $sums 0]
    dict incr masters [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    dict set buffer_names $key [list $masters [expr {[lindex $sums 1] + [instance_mw $inst]}]]
}

source [file join [file dirname [info script]] rst_table.tcl]

# Table by cause, with a subtotal for each group
proc power_cells {label sums} {
    lassign $sums count internal switching leakage total
    list $label $count [format %.3f $internal] [format %.3f $switching] [format %.4f $leakage] [format %.3f $total] \
        [format %.2f%% [expr {100.0 * $total / $::total_mw}]]
}
set body {}
set csv_lines [list "group,class,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct"]
foreach {group title} $groups {
    set entries [lsort -dictionary -index 1 [lmap entry [dict keys $rows] {
        if {[lindex $entry 0] ne $group} continue
        set entry
    }]]
    if {![llength $entries]} continue
    set subtotal {0 0.0 0.0 0.0 0.0}
    lappend body [list "**$title**"]
    foreach entry $entries {
        set sums [dict get $rows $entry]
        set subtotal [lmap sum $subtotal value $sums {expr {$sum + $value}}]
        lappend body [power_cells [lindex $entry 2] $sums]
        lassign $sums count internal switching leakage total
        lappend csv_lines [join [list $group "\"[lindex $entry 2]\"" $count \
            {*}[lmap value [lrange $sums 1 end] {format %.6f $value}] [format %.3f [expr {100.0 * $total / $total_mw}]]] ,]
    }
    lappend body [power_cells "$title, total" $subtotal]
}
lappend body [power_cells "**All instances**" [list [dict size $inst_kind] {*}[lmap value $totals {expr {$value * 1e3}}]]]

set title "Workload power by cause"
set output [open $output_file w]
puts $output $title
puts $output [string repeat = [string length $title]]
puts $output ""
puts $output "Generated by scripts/power_by_cause.tcl from $database and $instances_file."
puts $output ""
write_table $output {Class Cells "Internal mW" "Switching mW" "Leakage mW" "Total mW" Share} $body

write_heading $output "Free-running register banks" -
set bank_rows {}
dict for {key sums} $banks {
    lassign $sums count total share
    lappend bank_rows [list {*}$key $count [format %.3f $total] [format %.3f $share] [format %.3f [expr {$total + $share}]]]
}
write_table $output {Domain Bank Registers "Registers mW" "Clock driver share mW" "Sum mW"} \
    [lsort -real -decreasing -index 5 $bank_rows]

write_heading $output "Clock buffers by name" -
set name_rows {}
dict for {key sums} $buffer_names {
    lassign $sums masters total
    set count [tcl::mathop::+ {*}[dict values $masters]]
    set names [join [lmap master [lsort -dictionary [dict keys $masters]] {format "%s %d" $master [dict get $masters $master]}] ", "]
    lappend name_rows [list {*}$key $names $count [format %.3f $total]]
}
write_table $output {Domain Part Name Masters Cells "Total mW"} [lsort -dictionary $name_rows]
close $output

set output [open $stem.csv w]
puts $output [join $csv_lines \n]
close $output
set output [open $stem.classes.tsv w]
puts $output [join $class_lines \n]
close $output
puts [format "%d instances, %d rows, %.3f mW (%s)" [dict size $inst_kind] [dict size $rows] $row_total $instances_file]
dict for {key count} $choices {
    puts "[lindex $key 0] cells, unit by [lindex $key 1]: $count"
}
puts "written $output_file, $stem.csv and $stem.classes.tsv"
