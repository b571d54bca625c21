{
  "top": "davos_ctr",
  "files": [
    "build/eco1/rtl/ctr_pkg.sv",
    "build/eco1/rtl/ctr_sync.sv",
    "build/eco1/rtl/ctr_clock_gate.sv",
    "build/eco1/rtl/ctr_sram_2p.sv",
    "build/eco1/rtl/ctr_sram_1p.sv",
    "build/eco1/rtl/ctr_burst_buffer.sv",
    "build/eco1/rtl/ctr_farrow.sv",
    "build/eco1/rtl/ctr_gardner.sv",
    "build/eco1/rtl/ctr_timing_loop.sv",
    "build/eco1/rtl/ctr_timing_path.sv",
    "build/eco1/rtl/ctr_sincos.sv",
    "build/eco1/rtl/ctr_derotator.sv",
    "build/eco1/rtl/ctr_slicer.sv",
    "build/eco1/rtl/ctr_phase_detector.sv",
    "build/eco1/rtl/ctr_carrier_loop.sv",
    "build/eco1/rtl/ctr_pl_descrambler.sv",
    "build/eco1/rtl/ctr_pilot_estimate.sv",
    "build/eco1/rtl/ctr_frame_tracker.sv",
    "build/eco1/rtl/ctr_engine_stats.sv",
    "build/eco1/rtl/ctr_carrier_path.sv",
    "build/eco1/rtl/ctr_context_ctrl.sv",
    "build/eco1/rtl/ctr_symbol_buffer.sv",
    "build/eco1/rtl/ctr_engine_bist.sv",
    "build/eco1/rtl/ctr_engine.sv",
    "build/eco1/rtl/ctr_lane_dispatch.sv",
    "build/eco1/rtl/ctr_frame_dispatch.sv",
    "build/eco1/rtl/ctr_symbol_arbiter.sv",
    "build/eco1/rtl/ctr_reg_port.sv",
    "build/eco1/rtl/ctr_regfile.sv",
    "build/eco1/rtl/ctr_stats.sv",
    "build/eco1/rtl/ctr_mbist.sv",
    "build/eco1/rtl/ctr_tap.sv",
    "build/eco1/rtl/davos_ctr.sv"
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
