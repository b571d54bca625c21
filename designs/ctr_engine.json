{
  "top": "ctr_engine",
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
    "rtl/ctr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctr_engine_tb",
    "files": [
      "tb/ctr_engine_tb.sv"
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
      "+test=switch",
      "+test=alternate",
      "+test=rate_offset",
      "+test=vcm",
      "+test=scramble",
      "+test=stall +seed=2",
      "+test=reset +seed=3",
      "+test=bist +seed=4",
      "+test=missed",
      "+test=messages",
      "+test=faint"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ctr_engine/config.mk",
    "sdc": [
      "constraints/ctr_engine/ctr_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
