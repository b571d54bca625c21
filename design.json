{
  "top": "davos_ctr",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_sram_2p.sv",
    "rtl/ctr_sram_1p.sv",
    "rtl/ctr_burst_buffer.sv",
    "rtl/ctr_farrow.sv",
    "rtl/ctr_gardner.sv",
    "rtl/ctr_timing_loop.sv",
    "rtl/ctr_timing_path.sv",
    "rtl/ctr_sincos.sv",
    "rtl/ctr_derotator.sv",
    "rtl/ctr_slicer.sv",
    "rtl/ctr_phase_detector.sv",
    "rtl/ctr_carrier_loop.sv",
    "rtl/ctr_pl_descrambler.sv",
    "rtl/ctr_pilot_estimate.sv",
    "rtl/ctr_frame_tracker.sv",
    "rtl/ctr_engine_stats.sv",
    "rtl/ctr_carrier_path.sv",
    "rtl/ctr_context_ctrl.sv",
    "rtl/ctr_symbol_buffer.sv",
    "rtl/ctr_engine_bist.sv",
    "rtl/ctr_engine.sv",
    "rtl/ctr_lane_dispatch.sv",
    "rtl/ctr_frame_dispatch.sv",
    "rtl/ctr_symbol_arbiter.sv",
    "rtl/ctr_reg_port.sv",
    "rtl/ctr_regfile.sv",
    "rtl/ctr_stats.sv",
    "rtl/ctr_mbist.sv",
    "rtl/ctr_tap.sv",
    "rtl/davos_ctr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "reg_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "davos_ctr_tb",
    "files": [
      "tb/davos_ctr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=irregular +seed=2",
      "+test=message_order",
      "+test=registers",
      "+test=reset_domains +seed=4",
      "+test=reset_transfer +seed=5",
      "+test=bist +seed=6",
      "+test=bist_reset +seed=7",
      "+test=concurrent +seed=8",
      "+test=bist_concurrent +seed=9",
      "+test=start",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ctr_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/davos_ctr/config.mk",
    "sdc": [
      "constraints/davos_ctr/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
