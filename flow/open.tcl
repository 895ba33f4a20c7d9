# Libraries, database and constraints for one stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Corners
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

read_db $stage_input
read_sdc constraints/dcr_bank_flow.sdc
source $platform_dir/setRC.tcl

# Capacitance spread of the corners
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so the estimates here do the same.
set rc_text [read [open $platform_dir/setRC.tcl]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {line layer resistance capacitance} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} [regexp -all -inline {set_wire_rc -(\w+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets between the signal ports and their port buffers
proc port_nets {} {
    set nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "SIGNAL" && [llength [$db_net getBTerms]] > 0} {
            lappend nets $net
        }
    }
    return $nets
}
