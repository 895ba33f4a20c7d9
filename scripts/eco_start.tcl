# Timing and banned cells of a final database at the start of the kit-update ECO
# openroad -threads 4 -exit scripts/eco_start.tcl from the project's root, with
# DATABASE (default build/flow/final/dcr_bank.odb), KIT (updated or installed),
# EXTRACTION (flow or signoff), OUTPUT_DIR (default build/eco_start) and,
# for the post-route stage's check, DOWNSIZED (its list of downsized cells)

set database build/flow/final/dcr_bank.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set kit updated
if {[info exists ::env(KIT)]} {
    set kit $::env(KIT)
}
set extraction flow
if {[info exists ::env(EXTRACTION)]} {
    set extraction $::env(EXTRACTION)
}
set output_dir build/eco_start
if {[info exists ::env(OUTPUT_DIR)]} {
    set output_dir $::env(OUTPUT_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set banned_cells {sg13g2_mux4_1 sg13g2_nor4_1 sg13g2_nor4_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Kit
if {$kit eq "updated"} {
    set kit_dir build/kit
    set stdcell_dir build/kit/lib
} elseif {$kit eq "installed"} {
    set kit_dir $platform_dir
    set stdcell_dir $platform_dir/lib
} else {
    error "KIT is updated or installed, not $kit"
}
if {$extraction ni {flow signoff}} {
    error "EXTRACTION is flow or signoff, not $extraction"
}
foreach file [list $database $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}
file mkdir $output_dir
set run $output_dir/${kit}_$extraction

# Corners
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
define_corners slow fast
read_liberty -corner slow $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

read_db $database
source $kit_dir/setRC.tcl

# Extraction
# Sign-off extracts with the technology LEF's cut resistances, ten times
# those of setRC.tcl, and reads the kit's rules as nominal, with capacitance
# times 1.12 at the slow corner and 0.88 at the fast one. The flow takes
# setRC.tcl's vias and the nominal capacitance at both.
set scales {slow 1 fast 1}
if {$extraction eq "signoff"} {
    set channel [open $platform_dir/lef/sg13g2_tech.lef]
    set lef [read $channel]
    close $channel
    set cuts [dict create]
    set cut 0
    foreach line [split $lef \n] {
        if {[regexp {^LAYER\s+(\w+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} {
            continue
        }
        if {![dict exists $cuts [$layer getName]]} {
            error "the technology LEF gives no resistance for [$layer getName]"
        }
        $layer setResistance [dict get $cuts [$layer getName]]
    }
    set scales {slow 1.12 fast 0.88}
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $run.spef

set channel [open $run.spef]
set spef [read $channel]
close $channel
set spef_files {}
foreach {corner scale} $scales {
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
        error "$run.spef has no *C_UNIT 1 PF"
    }
    if {$scale == 1} {
        lappend spef_files $corner $run.spef
        continue
    }
    set channel [open $run.$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    lappend spef_files $corner $run.$corner.spef
}
unset spef scaled

# Constraints
# The port budgets in the SDC ask for clock arrivals, after which the timer
# keeps each net's reduced load, so the parasitics are read again after it.
foreach {corner file} $spef_files {
    read_spef -corner $corner $file
}
set ::clock_tree_built 1
read_sdc constraints/dcr_bank_func.sdc
foreach {corner file} $spef_files {
    read_spef -corner $corner $file
}
if {$extraction eq "signoff"} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Timing
set report [open $run.txt w]
puts $report "database $database"
puts $report "kit $kit: [file normalize $stdcell_dir], $kit_dir/setRC.tcl, $kit_dir/rcx_patterns.rules"
puts $report "extraction $extraction: capacitance times [dict get $scales slow] at slow, [dict get $scales fast] at fast"
if {$extraction eq "signoff"} {
    puts $report "cut resistances in ohms: $cuts"
}
foreach {corner side check} {slow max setup fast min hold slow min hold fast max setup} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s at %-4s WNS %7.3f ns  TNS %9.3f ns" $check $corner \
        [expr {[sta::worst_slack_scene $scene $side] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
}
puts $report "failing endpoints, either corner: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

# Banned cells
set counts [dict create]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned_cells} {
        dict incr counts $master
    }
    if {[string match CORE* [[$inst getMaster] getType]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr cells
    }
}
puts $report "\nbanned instances"
set total 0
foreach master $banned_cells {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    puts $report [format "  %-22s %6d" $master $count]
    incr total $count
}
puts $report [format "  %-22s %6d of %d standard cells without fill" total $total $cells]

# Downsized cells
# With DOWNSIZED set to the post-route stage's list, every cell on it is
# timed here, and the run fails if any of them is on a path that misses
# setup: its downsizing would then have taken the margin that the ECO needs.
if {[info exists ::env(DOWNSIZED)]} {
    set channel [open $::env(DOWNSIZED)]
    set listed 0
    set failing {}
    set worst 1e9
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        if {[llength $line] != 3} {
            error "$::env(DOWNSIZED): a line of three fields expected, not '$line'"
        }
        lassign $line name original smaller
        set cell [get_cells -quiet $name]
        if {$cell eq "" || [get_property $cell ref_name] ne $smaller} {
            error "$::env(DOWNSIZED): $name is not a $smaller in $database"
        }
        incr listed
        set cell_worst 1e9
        foreach pin [get_pins -of_objects $cell] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $cell_worst} {
                set cell_worst $slack
            }
        }
        set worst [expr {min($worst, $cell_worst)}]
        if {$cell_worst < 0} {
            lappend failing $name
        }
    }
    close $channel
    if {$listed == 0} {
        puts $report "\ndownsized cells: none listed in $::env(DOWNSIZED)"
    } else {
        puts $report [format "\ndownsized cells: %d, worst setup slack through them %.3f ns, %d on failing paths" \
            $listed $worst [llength $failing]]
    }
    foreach name [lrange $failing 0 19] {
        puts $report "  on a failing path: $name"
    }
}

close $report
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $run.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $run.txt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} >> $run.txt
puts [exec cat $run.txt]
if {[info exists failing] && [llength $failing]} {
    puts "[llength $failing] downsized cells are on paths that miss setup on the $kit kit"
    exit 1
}
