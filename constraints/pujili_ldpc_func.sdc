# Pujili-LDPC, functional mode (scan_en = 0, test_mode = 0)

# Clocks
create_clock -name core_clk -period 6.430 -waveform {0 3.215} [get_ports core_clk]
create_clock -name axi_clk -period 12.860 -waveform {0 6.430} [get_ports axi_clk]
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

# Mode: scan shift off, reset synchronizers in use. The layout flow leaves
# scan_en free (FLOW_SCAN_FREE), because repair skips a constant net: the scan
# enable would get no buffer tree and the shift paths no hold fix.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# LLR input, west edge
set llr_inputs [get_ports {llr_valid llr_data[*] llr_start llr_restart llr_tag[*]}]
set_input_delay {*}$core_outside -max 2.6 $llr_inputs
set_input_delay {*}$core_outside -min 0.0 $llr_inputs

# Decoded output, east edge
set dec_outputs [get_ports {dec_valid dec_data[*] dec_start dec_fail dec_tag[*]}]
set_output_delay {*}$core_outside -max 2.9 $dec_outputs
set_output_delay {*}$core_outside -min 0.0 $dec_outputs

# AXI4-Lite slave, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 6.4 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.4 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan chains, north edge. Chain 23 holds the AXI flops and chains 0 to 22 the core flops.
# In this mode scan_en holds every scan mux on its functional input, but the chain
# heads' scan-data setup is still timed, so scan_in gets 1.0 ns here (the tester holds
# it still) and its 6.4 ns budget in the shift mode only. The chain ends get the
# same 1.0 ns: the tester reads them only in the shift mode.
set axi_scan_in [get_ports {scan_in[23]}]
set axi_scan_out [get_ports {scan_out[23]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $axi_scan_in]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $axi_scan_out]
set_input_delay {*}$core_outside -max 1.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 1.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$axi_outside -max 1.0 $axi_scan_in
set_input_delay {*}$axi_outside -min 0.0 $axi_scan_in
set_output_delay {*}$axi_outside -max 1.0 $axi_scan_out
set_output_delay {*}$axi_outside -min 0.0 $axi_scan_out

# Resets
set resets [get_ports {core_rst_n axi_rst_n}]
# Each raw reset is asynchronous and reaches only the D input of its
# synchronizer's first stage, so it has no input delay. The bound of one core
# cycle keeps its wire short enough that a change is sampled by the next edge
# or the one after, as the edge counts of the specification assume.
set_max_delay -ignore_clock_latency 6.43 -from $resets
# The raw resets have no clock to hold against.
set_false_path -hold -from $resets
