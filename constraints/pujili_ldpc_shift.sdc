# Pujili-LDPC, scan shift mode (scan_en = 1, test_mode = 1)

# Clocks: the tester shifts both domains at 25 MHz, rising edges aligned
create_clock -name core_clk -period 40.0 -waveform {0 20.0} [get_ports core_clk]
create_clock -name axi_clk -period 40.0 -waveform {0 20.0} [get_ports axi_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates: 5% on-chip variation, 7% aging on late cell delays
set_timing_derate -late -cell_delay 1.12
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Design rules
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.45 [all_clocks]
set_max_fanout 8 [current_design]

# Mode: scan shift on, reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan chains, north edge. Chain 23 holds the AXI flops and chains 0 to 22 the core flops.
set axi_scan_in [get_ports {scan_in[23]}]
set axi_scan_out [get_ports {scan_out[23]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $axi_scan_in]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $axi_scan_out]
set_input_delay {*}$core_outside -max 6.4 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 6.4 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$axi_outside -max 6.4 $axi_scan_in
set_input_delay {*}$axi_outside -min 0.0 $axi_scan_in
set_output_delay {*}$axi_outside -max 6.4 $axi_scan_out
set_output_delay {*}$axi_outside -min 0.0 $axi_scan_out

# The functional ports keep their budgets of functional mode
set llr_inputs [get_ports {llr_valid llr_data[*] llr_start llr_restart llr_tag[*]}]
set_input_delay {*}$core_outside -max 2.6 $llr_inputs
set_input_delay {*}$core_outside -min 0.0 $llr_inputs
set dec_outputs [get_ports {dec_valid dec_data[*] dec_start dec_fail dec_tag[*]}]
set_output_delay {*}$core_outside -max 2.9 $dec_outputs
set_output_delay {*}$core_outside -min 0.0 $dec_outputs
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 6.4 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.4 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets
set resets [get_ports {core_rst_n axi_rst_n}]
# test_mode hands the raw resets straight to every flop, at its clear pin or in
# its D logic, and the tester holds them still while it shifts, so they only get
# a bound of half a shift cycle.
set_max_delay -ignore_clock_latency 20.0 -from $resets
# The resets have no clock to hold against.
set_false_path -hold -from $resets
