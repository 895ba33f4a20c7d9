# Updated kit for the kit-update ECO, derived from the installed platform
# usage: tclsh scripts/derive_kit.tcl PLATFORM_DIR OUTPUT_DIR

if {$argc != 2} {
    puts stderr "usage: tclsh scripts/derive_kit.tcl PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv platform_dir output_dir

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set banned_cells {sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set scaled_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set factor 1.12

# A failed run leaves no kit, so that no later step takes an older one
proc fail {message} {
    puts stderr "derive_kit: $message"
    file delete -force $::work $::output_dir
    exit 1
}

proc read_text {path} {
    if {![file isfile $path]} {
        fail "no file $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Six significant digits, as the kit states its values
proc scaled {value where {style %.6g}} {
    if {![string is double -strict $value]} {
        fail "$where: $value is not a number"
    }
    if {$value == 0} {
        return $value
    }
    return [format $style [expr {$value * $::factor}]]
}

# Everything is written beside the output folder first, so that a failed
# run never leaves a partly derived kit behind.
set work $output_dir.new
file delete -force $work
file mkdir $work/lib
set changes [list "Kit update derived from $platform_dir by scripts/derive_kit.tcl" ""]

# Liberty
# Banned cells stay in the library as dont_use. The synthesized netlist that
# the sign-off's logic checks read still holds some, and the ECO has to time
# the frozen database with them before it swaps them out.
lappend changes "Liberty, cells marked dont_use"
foreach corner $corners {
    set name sg13g2_stdcell_$corner.lib
    set text [read_text $platform_dir/lib/$name]
    if {![regexp "\nlibrary \\(sg13g2_stdcell_$corner\\) \{" $text]} {
        fail "$name: no library sg13g2_stdcell_$corner"
    }
    foreach cell $banned_cells {
        set headers [regexp -all -inline -indices "\n\[ \t\]*cell \\(\"?$cell\"?\\) \{\[^\n\]*\n" $text]
        if {[llength $headers] == 0} {
            fail "$name: banned cell $cell is missing"
        }
        if {[llength $headers] > 1} {
            fail "$name: cell $cell is defined [llength $headers] times"
        }
        set body [expr {[lindex $headers 0 1] + 1}]
        set text "[string range $text 0 [expr {$body - 1}]]    dont_use : true;\n[string range $text $body end]"
    }
    write_text $work/lib/$name "/* Derived by scripts/derive_kit.tcl: kit-update banned cells marked dont_use */\n$text"
    lappend changes [format "  %-16s %d cells: %s" $corner [llength $banned_cells] $banned_cells]
}

# Layer RC
# The average signal and clock wire values of set_wire_rc come from the same
# fit over the routing layers, which are all in Metal1 to Metal5, so they
# scale too.
lappend changes "" "setRC.tcl, capacitance per unit length times $factor"
set lines [list "# Derived by scripts/derive_kit.tcl: Metal1 to Metal5 capacitance times $factor"]
set found {}
set kept {}
foreach line [split [string trimright [read_text $platform_dir/setRC.tcl] \n] \n] {
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    if {$command eq "" || [string match #* $command]} {
        lappend lines $line
        continue
    }
    if {$command eq "set_wire_rc" && [lindex $words 1] in {-signal -clock}} {
        set name "[string range [lindex $words 1] 1 end] wire"
        set options [lrange $words 2 end]
    } elseif {$command eq "set_layer_rc" && [lindex $words 1] in {-layer -via}} {
        set name [lindex $words 2]
        set options [lrange $words 3 end]
    } else {
        fail "setRC.tcl: line not understood: $line"
    }
    if {[llength $options] % 2 || ![dict exists $options -resistance]} {
        fail "setRC.tcl: line not understood: $line"
    }
    if {[lindex $words 1] eq "-via" || $name ni [concat $scaled_layers {{signal wire} {clock wire}}]} {
        lappend lines $line
        lappend kept $name
        continue
    }
    if {![dict exists $options -capacitance]} {
        fail "setRC.tcl: $name has no capacitance"
    }
    if {$name in $found} {
        fail "setRC.tcl: $name is set twice"
    }
    set old [dict get $options -capacitance]
    set new [scaled $old "setRC.tcl $name" %.5E]
    regsub -- {-capacitance\s+\S+} $line "-capacitance $new" line
    lappend lines $line
    lappend found $name
    lappend changes [format "  %-12s %s to %s" $name $old $new]
}
foreach layer [concat $scaled_layers {{signal wire} {clock wire}}] {
    if {$layer ni $found} {
        fail "setRC.tcl: $layer is missing"
    }
}
write_text $work/setRC.tcl "[join $lines \n]\n"
lappend changes "  unchanged: every resistance, and [join $kept {, }]"

# Extraction rules
# Each table belongs to the wire of its first layer, and its coupling and
# fringe columns are that wire's capacitance per unit length to its context,
# so every table of Metal1 to Metal5 scales, also where the context is a
# TopMetal layer or a diagonal neighbour. Tables of TopMetal1 and TopMetal2
# wires stay as they are. RESOVER tables hold resistance only.
set layer_names {1 Metal1 2 Metal2 3 Metal3 4 Metal4 5 Metal5 6 TopMetal1 7 TopMetal2}
set lines {}
set counts [dict create]
set table ""
set rows -1
set number 0
foreach line [split [string trimright [read_text $platform_dir/rcx_patterns.rules] \n] \n] {
    incr number
    set where "rcx_patterns.rules line $number"
    if {$rows >= 0 && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]} {
        incr rows
        if {$kind ne "RESOVER" && [dict get $layer_names $layer] in $scaled_layers} {
            set line "$distance [scaled $coupling $where] [scaled $fringe $where] $resistance"
            dict incr counts "[dict get $layer_names $layer] $kind" 2
            dict incr counts "[dict get $layer_names $layer] $kind nonzero" [expr {($coupling != 0) + ($fringe != 0)}]
        }
    } elseif {[regexp {^DIST count (\d+) width \S+$} $line -> expected] && $table ne "" && $rows < 0} {
        set rows 0
    } elseif {$line eq "END DIST" && $rows >= 0} {
        if {$rows != $expected} {
            fail "$where: $table has $rows rows, its count says $expected"
        }
        set rows -1
        set table ""
    } elseif {$rows >= 0} {
        fail "$where: not a row of $table: $line"
    } elseif {[regexp {^Metal (\d+) (OVER \d+ UNDER|RESOVER|OVER|UNDER|DIAGUNDER) \d+$} $line table layer kind]} {
        if {![dict exists $layer_names $layer]} {
            fail "$where: no layer $layer"
        }
        if {[string match "OVER*UNDER" $kind]} {
            set kind OVERUNDER
        }
        dict incr counts "[dict get $layer_names $layer] $kind tables"
    } elseif {[regexp {^(Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)|WIDTH Table \d+ entries:.*)$} $line]} {
        set table ""
    } elseif {[regexp {^LayerCount (\d+)$} $line -> layer_count]} {
        if {$layer_count != [dict size $layer_names]} {
            fail "$where: $layer_count layers, the kit has [dict size $layer_names]"
        }
    } elseif {![regexp {^(|Extraction Rules for OpenRCX|DIAGMODEL \S+|DensityRate .*|DensityModel \d+|END DensityModel \d+)$} $line]} {
        fail "$where: line not understood: $line"
    }
    lappend lines $line
}
if {$rows >= 0} {
    fail "rcx_patterns.rules: $table has no END DIST"
}
if {![info exists layer_count]} {
    fail "rcx_patterns.rules: no LayerCount"
}

# Counts for the record
lappend changes "" "rcx_patterns.rules, coupling and fringe capacitance times $factor" \
    [format "  %-8s %-10s %6s %6s %12s %8s" layer table tables rows coefficients nonzero]
foreach layer $scaled_layers {
    set layer_total 0
    foreach kind {OVER UNDER OVERUNDER DIAGUNDER} {
        if {![dict exists $counts "$layer $kind"]} {
            continue
        }
        set coefficients [dict get $counts "$layer $kind"]
        lappend changes [format "  %-8s %-10s %6d %6d %12d %8d" $layer $kind [dict get $counts "$layer $kind tables"] \
            [expr {$coefficients / 2}] $coefficients [dict get $counts "$layer $kind nonzero"]]
        incr layer_total [dict get $counts "$layer $kind nonzero"]
    }
    if {$layer_total == 0} {
        fail "rcx_patterns.rules: $layer has no capacitance to scale"
    }
}
lappend changes "  unchanged: the resistance column, the RESOVER tables, and the tables of TopMetal1 and TopMetal2"
write_text $work/rcx_patterns.rules "[join $lines \n]\n"

# Sign-off widens only a rules file named as the kit's, IHP_rcx_patterns.rules,
# to its max and min RC (capacitance times 1.12 and 0.88). The same rules under
# that name keep the spread for the updated kit.
file copy $work/rcx_patterns.rules $work/IHP_rcx_patterns.rules
lappend changes "  the same rules also as IHP_rcx_patterns.rules"

write_text $work/changes.txt "[join $changes \n]\n"
file delete -force $output_dir
file rename $work $output_dir
puts [join $changes \n]
