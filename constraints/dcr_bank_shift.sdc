# dcr_bank scan shift mode

# Clocks
# The tester runs both clocks at 25 MHz in phase, so they are timed together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Shift holds every scan mux on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean register clock arrival, 40% of the period
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]
set core_delay [expr {0.4 * [get_property [get_clocks clk] period]}]
set axi_delay [expr {0.4 * [get_property [get_clocks axi_clk] period]}]

# Records (west)
set record_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_clock -max $core_delay $record_inputs
set_input_delay {*}$core_clock -min 0.0 $record_inputs
set_output_delay {*}$core_clock -max $core_delay [get_ports rec_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports rec_ready]

# Frequency words (east)
set frequency_outputs [get_ports {freq_valid freq_channel[*] freq_word[*]}]
set_output_delay {*}$core_clock -max $core_delay $frequency_outputs
set_output_delay {*}$core_clock -min 0.0 $frequency_outputs

# AXI4-Lite registers (south)
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max $axi_delay $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max $axi_delay $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan (south)
# Chains 0 to 6 hold clk registers and chain 7 the axi_clk registers.
# scan_en and test_mode reach both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_scan_in [get_ports {scan_in[7]}]
set axi_scan_out [get_ports {scan_out[7]}]
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $core_delay [concat $core_scan_in $scan_controls]
set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_in $scan_controls]
set_input_delay {*}$axi_clock -max $axi_delay $axi_scan_in
set_input_delay {*}$axi_clock -min 0.0 $axi_scan_in
set_input_delay {*}$axi_clock -max $axi_delay -add_delay $scan_controls
set_input_delay {*}$axi_clock -min 0.0 -add_delay $scan_controls
set_output_delay {*}$core_clock -max $core_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$axi_clock -max $axi_delay $axi_scan_out
set_output_delay {*}$axi_clock -min 0.0 $axi_scan_out

# Asynchronous resets
# rst_n and axi_aresetn change at any time. In this mode the bypass carries
# each to every register of its domain. The tester moves them with the other
# inputs, so each gets the same 40% input delay, which also times its paths.
set_input_delay {*}$core_clock -max $core_delay [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max $axi_delay [get_ports axi_aresetn]
set_input_delay {*}$axi_clock -min 0.0 [get_ports axi_aresetn]
# Bound on the core reset: it settles within the shift period
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
# No hold check, because the assertion has no timing relation to clk
set_false_path -hold -from [get_ports rst_n]
# Bound on the AXI reset: it settles within the shift period
set_max_delay -ignore_clock_latency 40.0 -from [get_ports axi_aresetn]
# No hold check, because the assertion has no timing relation to axi_clk
set_false_path -hold -from [get_ports axi_aresetn]
