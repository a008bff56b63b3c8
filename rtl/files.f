// RTL of pujili_ldpc in compile order: package, units, top
rtl/ldpc_pkg.sv
rtl/ldpc_reset_sync.sv
rtl/ldpc_reset_delay.sv
rtl/ldpc_clock_gate.sv
rtl/ldpc_sram_1p_256x64.sv
rtl/ldpc_sram_2p_256x32.sv
rtl/ldpc_channel_ring.sv
rtl/ldpc_input_formatter.sv
rtl/ldpc_cyclic_shifter.sv
rtl/ldpc_check_lane.sv
rtl/ldpc_posterior_window.sv
rtl/ldpc_message_ring.sv
rtl/ldpc_window_sequencer.sv
rtl/ldpc_failure_rollback.sv
rtl/ldpc_decoder_engine.sv
rtl/ldpc_output_formatter.sv
rtl/ldpc_event_counters.sv
rtl/ldpc_axi_regs.sv
rtl/pujili_ldpc.sv
