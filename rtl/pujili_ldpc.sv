// Pujili-LDPC: SC-LDPC window decoder of one polarization
module pujili_ldpc #(
  parameter int E = 3
) (
  // clocks, resets and test
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  // LLR input
  input  logic        llr_valid,
  input  logic [39:0] llr_data,
  input  logic        llr_start,
  input  logic        llr_restart,
  input  logic [5:0]  llr_tag,

  // decoded output
  output logic        dec_valid,
  output logic [15:0] dec_data,
  output logic        dec_start,
  output logic        dec_fail,
  output logic [5:0]  dec_tag,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // Scan chains are stitched after placement.
  logic [23:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  //--------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------

  logic core_request_n;
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic port_enable;
  logic ports_open;

  ldpc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_request_n)
  );

  // The core enters reset two core_clk edges after its request, so that the
  // AXI ports have closed first.
  ldpc_reset_delay u_core_reset_delay (
    .clk           (core_clk),
    .request_n     (core_request_n),
    .test_mode     (test_mode),
    .rst_delayed_n (core_rst_sync_n)
  );

  ldpc_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_sync_n)
  );

  // The port enable falls at the first axi_clk edge that sees the core
  // request or either reset, and rises one axi_clk edge after the later of
  // the core and AXI resets has released. The AXI reset also closes the
  // readies at once, one edge before the slave's flops clear.
  always_ff @(posedge axi_clk) begin
    port_enable <= core_request_n && core_rst_sync_n && axi_rst_sync_n;
  end

  assign ports_open = port_enable && axi_rst_sync_n;

  //--------------------------------------------------------------------------
  // stream side
  //--------------------------------------------------------------------------

  logic             step_go;
  logic [3:0]       step_seq;
  logic             step_restart;
  logic             step_known;
  logic             step_empty;
  logic [5:0]       step_tag;
  logic             restart_window;
  logic             load_valid;
  logic [2:0]       load_slot;
  logic [1343:0]    load_value;
  logic             reload_go;
  logic [3:0]       reload_seq;
  logic [2:0]       ring_enable;
  logic [2:0]       ring_write;
  logic [2:0][3:0]  ring_entry;
  logic [2:0][2:0]  ring_row;
  logic [2:0][59:0] ring_write_data;
  logic [2:0][59:0] ring_read_data;
  logic             in_stream;
  logic             event_position_in;
  logic             event_framing_error;
  logic             event_missing;
  logic             event_dropped;
  logic             event_restart;

  ldpc_input_formatter #(
    .E (E)
  ) u_input_formatter (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .llr_valid           (llr_valid),
    .llr_data            (llr_data),
    .llr_start           (llr_start),
    .llr_restart         (llr_restart),
    .llr_tag             (llr_tag),
    .step_go             (step_go),
    .step_seq            (step_seq),
    .step_restart        (step_restart),
    .step_known          (step_known),
    .step_empty          (step_empty),
    .step_tag            (step_tag),
    .restart_window      (restart_window),
    .load_valid          (load_valid),
    .load_slot           (load_slot),
    .load_value          (load_value),
    .reload_go           (reload_go),
    .reload_seq          (reload_seq),
    .ring_enable         (ring_enable),
    .ring_write          (ring_write),
    .ring_entry          (ring_entry),
    .ring_row            (ring_row),
    .ring_write_data     (ring_write_data),
    .ring_read_data      (ring_read_data),
    .in_stream_next      (in_stream),
    .event_position_in   (event_position_in),
    .event_framing_error (event_framing_error),
    .event_missing       (event_missing),
    .event_dropped       (event_dropped),
    .event_restart       (event_restart)
  );

  ldpc_channel_ring u_channel_ring (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .bank_enable     (ring_enable),
    .bank_write      (ring_write),
    .bank_entry      (ring_entry),
    .bank_row        (ring_row),
    .bank_write_data (ring_write_data),
    .bank_read_data  (ring_read_data)
  );

  //--------------------------------------------------------------------------
  // decoding engine
  //--------------------------------------------------------------------------

  logic         result_valid;
  logic [3:0]   result_seq;
  logic [143:0] result_data;
  logic         result_fail;
  logic [1:0]   cfg_offset;
  logic [71:0]  cfg_shifts;
  logic         cfg_pending;
  logic         cfg_join;
  logic         unused_cfg_taken;
  logic [1:0]   applied_offset;
  logic [71:0]  applied_shifts;
  logic         event_window_failure;

  ldpc_decoder_engine #(
    .E (E)
  ) u_engine (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .step_go        (step_go),
    .step_seq       (step_seq),
    .step_restart   (step_restart),
    .step_known     (step_known),
    .step_empty     (step_empty),
    .step_tag       (step_tag),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_value     (load_value),
    .reload_go      (reload_go),
    .reload_seq     (reload_seq),
    .result_valid   (result_valid),
    .result_seq     (result_seq),
    .result_data    (result_data),
    .result_fail    (result_fail),
    .cfg_offset     (cfg_offset),
    .cfg_shifts     (cfg_shifts),
    .cfg_pending    (cfg_pending),
    .cfg_join       (cfg_join),
    .cfg_taken      (unused_cfg_taken),
    .applied_offset (applied_offset),
    .applied_shifts (applied_shifts),
    .event_failure  (event_window_failure)
  );

  //--------------------------------------------------------------------------
  // output
  //--------------------------------------------------------------------------

  logic event_position_out;
  logic event_flagged_output;

  ldpc_output_formatter #(
    .E (E)
  ) u_output_formatter (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .step_go              (step_go),
    .step_seq             (step_seq),
    .step_restart         (step_restart),
    .step_tag             (step_tag),
    .result_valid         (result_valid),
    .result_seq           (result_seq),
    .result_data          (result_data),
    .result_fail          (result_fail),
    .dec_valid            (dec_valid),
    .dec_data             (dec_data),
    .dec_start            (dec_start),
    .dec_fail             (dec_fail),
    .dec_tag              (dec_tag),
    .event_position_out   (event_position_out),
    .event_flagged_output (event_flagged_output)
  );

  //--------------------------------------------------------------------------
  // registers and counters
  //--------------------------------------------------------------------------

  logic             counter_clear;
  logic [7:0][31:0] counter_value;

  ldpc_event_counters u_event_counters (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .clear_request        (counter_clear),
    .event_position_in    (event_position_in),
    .event_position_out   (event_position_out),
    .event_framing_error  (event_framing_error),
    .event_missing        (event_missing),
    .event_window_failure (event_window_failure),
    .event_flagged_output (event_flagged_output),
    .event_dropped        (event_dropped),
    .event_restart        (event_restart),
    .count_next           (counter_value)
  );

  ldpc_axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_sync_n),
    .port_enable    (ports_open),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .cfg_offset     (cfg_offset),
    .cfg_shifts     (cfg_shifts),
    .cfg_pending    (cfg_pending),
    .cfg_join       (cfg_join),
    .restart_window (restart_window),
    .in_stream      (in_stream),
    .applied_offset (applied_offset),
    .applied_shifts (applied_shifts),
    .counter_value  (counter_value),
    .counter_clear  (counter_clear)
  );

endmodule
