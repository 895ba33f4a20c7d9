# Fill, supply connections and hand-off views

set ::clock_tree_built 1
set stage_input build/flow/diodes.odb
set final_dir build/flow/final
if {[info exists ::env(FINISH_INPUT)]} {
    set stage_input $::env(FINISH_INPUT)
    set final_dir $::env(FINISH_DIR)
}
source flow/open.tcl

# Fill
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Supplies of every cell added since the grid
global_connect

# Database, netlist and DEF
file mkdir $final_dir
write_db $final_dir/dcr_bank.odb
write_def $final_dir/dcr_bank.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final_dir/dcr_bank.v

# KLayout technology for the stream
# The LEF paths are made absolute, because KLayout resolves relative ones
# from the DEF's folder and drops every via that it can't find.
set technology [read [open $platform_dir/sg13g2.lyt]]
set lefs ""
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
regsub {<map-file>.*?</map-file>} $technology "<map-file>$platform_dir/sg13g2.map</map-file>" technology
set output [open $final_dir/dcr_bank.lyt w]
puts -nonewline $output $technology
close $output

# GDS
# The SRAM layout holds empty placeholder cells of its bit array.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=dcr_bank \
    -rd in_def=$final_dir/dcr_bank.def \
    -rd "in_files=$platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds" \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$final_dir/dcr_bank.gds \
    -rd tech_file=$final_dir/dcr_bank.lyt \
    -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Report, beside the final folder, so that the ECO's fill keeps its own
set report_path [file dirname $final_dir]/finish.txt
set report [open $report_path w]
puts $report "final database  $final_dir/dcr_bank.odb"
puts $report "netlist         $final_dir/dcr_bank.v"
puts $report "DEF             $final_dir/dcr_bank.def"
puts $report "GDS             $final_dir/dcr_bank.gds"
close $report
tee -file $report_path -append -quiet {report_design_area}
puts [exec cat $report_path]
