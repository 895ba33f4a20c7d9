# Read one view SDC with only the views of its database, in OpenSTA

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set sdc $::env(SDC)

source flow/corner_libraries.tcl
read_liberty $cell_liberty
read_liberty $sram_liberty
read_verilog $views/dcr_bank.v
link_design dcr_bank
read_spef $views/dcr_bank_$corner.spef

# Only ports and clocks
# A chip team reads the file with the Liberty model as well as with the
# netlist, so it must name nothing inside the block, and it must not source
# files of this machine.
set input [open $sdc]
set text [read $input]
close $input
foreach command {get_pins get_cells get_nets source} {
    if {[regexp "(^|\[\[;\\s\])$command\\s" $text]} {
        puts "FAIL $sdc uses $command"
        exit 1
    }
}
rename source ""
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL $sdc: $message"
    exit 1
}

# Every port constrained
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $views/work/check_setup.txt
set input [open $views/work/check_setup.txt]
set findings [string trim [read $input]]
close $input
if {$findings ne ""} {
    puts $findings
    puts "FAIL $sdc: check_setup"
    exit 1
}
puts "PASS $sdc"
