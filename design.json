{
  "top": "nbldpc_top",
  "files": [
    "rtl/nbldpc_code_pkg.sv",
    "rtl/nbldpc_gf16_pkg.sv",
    "rtl/nbldpc_schedule_pkg.sv",
    "rtl/nbldpc_sync.sv",
    "rtl/nbldpc_reset_sync.sv",
    "rtl/nbldpc_clock_gate.sv",
    "rtl/nbldpc_slice_combiner.sv",
    "rtl/nbldpc_slice_from_log.sv",
    "rtl/nbldpc_slice_log_magnitude.sv",
    "rtl/nbldpc_slice_logarithm.sv",
    "rtl/nbldpc_slice_normalize.sv",
    "rtl/nbldpc_slice_read_permute.sv",
    "rtl/nbldpc_slice_stage.sv",
    "rtl/nbldpc_slice_to_linear.sv",
    "rtl/nbldpc_slice_to_log.sv",
    "rtl/nbldpc_slice_wht.sv",
    "rtl/nbldpc_slice_write_permute.sv",
    "rtl/nbldpc_edge_store.sv",
    "rtl/nbldpc_slice.sv",
    "rtl/nbldpc_input.sv",
    "rtl/nbldpc_channel_ram.sv",
    "rtl/nbldpc_channel_store.sv",
    "rtl/nbldpc_sequencer.sv",
    "rtl/nbldpc_crossbar.sv",
    "rtl/nbldpc_vnu_minimum.sv",
    "rtl/nbldpc_vnu_decision.sv",
    "rtl/nbldpc_vnu_node.sv",
    "rtl/nbldpc_vnu.sv",
    "rtl/nbldpc_syndrome.sv",
    "rtl/nbldpc_hd_buffer.sv",
    "rtl/nbldpc_output.sv",
    "rtl/nbldpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "clk_framer",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_framer_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbldpc_tb",
    "files": [
      "tb/nbldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=noisy",
      "+test=clean",
      "+test=tied",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=handoff_reset",
      "+test=core_reset",
      "+test=framer_reset +seed=5",
      "+test=both_resets +seed=3",
      "+test=both_resets +seed=4",
      "+test=config",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nbldpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "nbldpc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nbldpc_top.mk",
    "sdc": [
      "constraints/nbldpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "coded_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
