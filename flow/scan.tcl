# Scan flops in place of plain ones

set stage_input build/flow/pins.odb
source flow/open.tcl

# The kit's scan twin of each flop is taken from its Liberty test_cell. This
# has to happen before the power grid is built, where scan_replace crashes.
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        incr plain_flops
    }
}
puts "scan flops $scan_flops, plain flops left $plain_flops"
if {$plain_flops > 0} {
    error "$plain_flops flops have no scan twin"
}

write_db build/flow/scan.odb
