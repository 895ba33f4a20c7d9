# Hand-off views of a final database at one corner in one mode

set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(VIEWS_INPUT)
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $work

# One corner a session
# With several corners loaded, the timing model of the fast corner takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
source flow/corner_libraries.tcl
read_liberty $cell_liberty
read_liberty $sram_liberty
read_db $database

# Parasitics of the corner
# The extraction is sign-off's, and sign-off times the slow corner at 1.12
# and the fast corner at 0.88 times its capacitance, so the corner's SPEF
# scales the capacitance unit.
set spef $views/dcr_bank_$corner.spef
if {$mode eq "func"} {
    array set scale {slow 1.12 typ 1 fast 0.88}
    set input [open $work/extracted.spef]
    set text [read $input]
    close $input
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale($corner) PF" text]} {
        error "$work/extracted.spef has no capacitance unit of 1 PF"
    }
    set output [open $spef w]
    puts -nonewline $output $text
    close $output
    unset text
}
read_spef $spef

# Sign-off constraints
set ::clock_tree_built 1
read_sdc constraints/dcr_bank_$mode.sdc
write_sdc -digits 6 -no_timestamp $work/signoff_${mode}_$corner.sdc

# Stand-alone SDC
# Sign-off counts port delays from the clock arrival at a reference register,
# which only its own Tcl can find. The view counts them from the clock edge at
# the port instead: the reference register's late arrival is added to every
# -max delay and its early arrival to every -min delay, input delays plus and
# output delays minus. Timing is then the same as at sign-off.
set reference_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?( -add_delay)? -reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{\S+\}\])$}
set references [dict create]

# Reasons for the exceptions, as in the sign-off constraints
set reasons {
    func,set_max_delay "rst_n and axi_aresetn reach only the first stage of their synchronizers, so\n# one period of the synchronizing clock bounds them."
    func,set_false_path "No hold check from the resets, because their assertion has no timing\n# relation to the clocks."
    func,scan_en "Scan is idle, so the scan muxes select their data inputs and the clock\n# gates follow their functional enables."
    func,test_mode "The reset synchronizers are in use, not bypassed."
    shift,set_max_delay "The resets settle within the shift period."
    shift,set_false_path "No hold check from the resets, because their assertion has no timing\n# relation to the clocks."
    shift,scan_en "Shift holds every scan mux on its scan input and every clock gate open."
    shift,test_mode "The tester drives the resets directly, past the synchronizers."
}
proc reason {line} {
    set command [lindex [split $line] 0]
    if {$command eq "set_case_analysis"} {
        regexp {get_ports \{(\S+)\}} $line -> command
    } elseif {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}} {
        return {}
    }
    if {![dict exists $::reasons $::mode,$command]} {
        error "no reason for the exception $line"
    }
    return [list "# [subst -nocommands -novariables [dict get $::reasons $::mode,$command]]"]
}

set view_lines {}
set model_lines {}
set input [open $work/signoff_${mode}_$corner.sdc]
foreach line [split [read $input] \n] {
    # The view applies to whatever design reads it
    if {[string match "#*" $line] || [string match "current_design *" $line]} continue
    if {[string first "-reference_pin" $line] >= 0} {
        if {![regexp $reference_pattern $line -> command delay clock side add_delay reference ports]} {
            error "port delay not understood: $line"
        }
        set pin [get_pins $reference]
        set arrival(max) [get_property $pin arrival_max_rise]
        set arrival(min) [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival(max)] || ![string is double -strict $arrival(min)]} {
            error "no clock arrival at $reference"
        }
        dict set references $clock [list $reference $arrival(max) $arrival(min)]
        set sides [expr {$side eq "" ? {max min} : [string trim $side " -"]}]
        foreach side $sides {
            set offset [expr {$command eq "set_input_delay" ? $arrival($side) : -$arrival($side)}]
            set line [format "%s %.6f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command [expr {$delay + $offset}] $clock $side $ports]
            lappend view_lines $line
            lappend model_lines $line
        }
        continue
    }
    lappend view_lines {*}[reason $line] $line

    # The timing model is written without the drivers, so that a chip-level
    # driver is not counted twice. Each input keeps the slew that its driver
    # gives it here.
    if {[regexp {^set_driving_cell .* (\[get_ports \{(\S+)\}\])$} $line -> ports name]} {
        set port [get_ports $name]
        foreach side {max min} {
            lappend model_lines [format "set_input_transition -%s %.6f %s" $side [get_property $port slew_$side] $ports]
        }
        continue
    }
    lappend model_lines {*}[reason $line] $line
}
close $input
if {![dict size $references]} {
    error "the sign-off constraints of $mode mode have no port delay with a reference register"
}

proc write_constraints {file lines} {
    set output [open $file w]
    puts $output "# dcr_bank $::mode mode at the $::corner corner, stand-alone"
    puts $output "#"
    puts $output "# Written by flow/views.tcl from constraints/dcr_bank_$::mode.sdc and the final"
    puts $output "# database with its $::corner corner SPEF. Port delays count from the clock edge at"
    puts $output "# the clock port. Each is the budget of the sign-off constraints plus the clock"
    puts $output "# arrival at the reference register at this corner (late arrival for -max,"
    puts $output "# early for -min), added to input delays and taken from output delays:"
    dict for {clock reference} [dict get $::references] {
        lassign $reference pin late early
        puts $output [format "#   %-8s %s, late %.3f ns, early %.3f ns" $clock $pin $late $early]
    }
    puts $output [join $lines \n]
    close $output
}
write_constraints $views/dcr_bank_${mode}_$corner.sdc $view_lines
if {$mode eq "func"} {
    write_constraints $work/model_$corner.sdc $model_lines
}

# Abstract and netlist
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/dcr_bank.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/dcr_bank.v
}
