{
  "top": "vdec",
  "files": [
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_reset_sync.sv",
    "rtl/vdec_reset_copy.sv",
    "rtl/vdec_sram_1p_256x64.sv",
    "rtl/vdec_sram_1p_512x64.sv",
    "rtl/vdec_sram_1p_256x32.sv",
    "rtl/vdec_sram_1p_512x32.sv",
    "rtl/vdec_sram_2p_512x32.sv",
    "rtl/vdec_axi.sv",
    "rtl/vdec_loader.sv",
    "rtl/vdec_score_in.sv",
    "rtl/vdec_frame_ctrl.sv",
    "rtl/vdec_token_feed.sv",
    "rtl/vdec_lane.sv",
    "rtl/vdec_lex_store.sv",
    "rtl/vdec_bank_xbar.sv",
    "rtl/vdec_set_ctrl.sv",
    "rtl/vdec_lm_unit.sv",
    "rtl/vdec_lattice.sv",
    "rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axi_aclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_tb_monitor.sv",
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=tie +then=backoff",
      "+test=lattice_full",
      "+test=axi_errors",
      "+test=sets",
      "+test=utterance",
      "+test=framing +then=smoke",
      "+test=lanes +then=noisy",
      "+test=records"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
