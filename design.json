{
  "top": "pujili_ldpc",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_reset_delay.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_sram_1p_256x64.sv",
    "rtl/ldpc_sram_2p_256x32.sv",
    "rtl/ldpc_channel_ring.sv",
    "rtl/ldpc_input_formatter.sv",
    "rtl/ldpc_cyclic_shifter.sv",
    "rtl/ldpc_check_lane.sv",
    "rtl/ldpc_posterior_window.sv",
    "rtl/ldpc_message_ring.sv",
    "rtl/ldpc_window_sequencer.sv",
    "rtl/ldpc_failure_rollback.sv",
    "rtl/ldpc_decoder_engine.sv",
    "rtl/ldpc_output_formatter.sv",
    "rtl/ldpc_event_counters.sv",
    "rtl/ldpc_axi_regs.sv",
    "rtl/pujili_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.43,
      "target_ns": 6.43
    },
    {
      "port": "axi_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pujili_ldpc_tb",
    "files": [
      "tb/pujili_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+case=workload +figures",
      "+case=rollback",
      "+case=restart",
      "+case=framing",
      "+case=core_reset",
      "+case=axi_reset",
      "+case=both_resets",
      "+case=registers +held_phases",
      "+case=config",
      "+case=join",
      "+case=registers +held_phases +verilator+rand+reset+2 +verilator+seed+3",
      "+case=erasures"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pujili_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pujili_ldpc_func.sdc",
      "constraints/pujili_ldpc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_info_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
