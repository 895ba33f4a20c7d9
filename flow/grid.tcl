# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

set stage_input build/flow/scan.odb
source flow/open.tcl

# Supply nets
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both take the
# core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, which joins the straps from above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The strips carry their supplies on upright Metal4 bars, so horizontal
# Metal5 straps cross every bar and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The grid and the SRAMs connected; cells are checked once they are placed
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db build/flow/grid.odb
