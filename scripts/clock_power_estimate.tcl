# Clock power of a placed database with a built tree, on a recorded workload
# activity (an estimate, before routing)
# openroad -exit scripts/clock_power_estimate.tcl, with DATABASE (a database
# after the tree stage), ACTIVITY (the activity file of a sign-off power run,
# which sets ::so::activity(PIN) to {transitions per second, duty}) and
# REPORT (output file) in the environment, from the project's root.
#
# Wires come from placement, with clock nets on Metal4 as the tree stage sets
# them, at the typical corner. Pins that the activity file names get its
# values. Every clock-network pin below a clock gate gets the gate output's
# recorded activity, because the timer would otherwise give the full clock
# rate behind every gate. A clock gate missing from the file is taken as
# always open and counted in the report. The figure is for comparing trees
# under one activity, not a sign-off number.

foreach name {DATABASE ACTIVITY REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach path [list $::env(DATABASE) $::env(ACTIVITY)] {
    if {![file exists $path]} {
        error "no file $path"
    }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(DATABASE)
read_sdc constraints/dcr_bank_flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Recorded activity
# Sourcing the file sets every pin and port that it names, in transitions a
# second and share of time high.
namespace eval ::so {}
source $::env(ACTIVITY)
set applied 0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $object]])]} {
        incr applied
    }
}
set missing [expr {[array size ::so::activity] - $applied}]

# Gated clock nets
set block [ord::get_db_block]
set open_gates 0
set gated_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set key "[string map {\\ {}} [$inst getName]].GCLK"
    if {![info exists ::so::activity($key)]} {
        incr open_gates
        continue
    }
    lassign $::so::activity($key) rate duty
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            sta::set_power_pin_activity $pin $rate $duty
            incr gated_pins
            if {[$iterm isOutputSignal]} continue
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                set output [$load findITerm X]
                sta::set_power_pin_activity [get_pins [$load getName]/X] $rate $duty
                lappend queue [$output getNet]
            }
        }
    }
}

# Clock network cells, traced from the clock ports through buffers and gates
set clock_cells 0
set buffers 0
set clock_power 0.0
set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm axi_clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            incr buffers
            lappend queue [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend queue [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        incr clock_cells
        set power [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]]
        set clock_power [expr {$clock_power + [lindex $power 3]}]
    }
}
if {$clock_cells == 0} {
    error "no clock network cell found; is the tree built?"
}

set report [open $::env(REPORT) w]
puts $report "database $::env(DATABASE)"
puts $report "activity $::env(ACTIVITY): $applied names applied, $missing not in the database"
puts $report "clock gates without recorded activity, taken as open: $open_gates"
puts $report "clock pins set from their gate's activity: $gated_pins"
puts $report "clock network cells $clock_cells, of which buffers $buffers"
puts $report [format "clock network power estimate %.3f mW" [expr {$clock_power * 1e3}]]
close $report
puts [exec cat $::env(REPORT)]
report_power
