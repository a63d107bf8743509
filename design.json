{
  "top": "etching_acd",
  "files": [
    "rtl/acs_unit.sv",
    "rtl/ahb_slave.sv",
    "rtl/amplitude_loop.sv",
    "rtl/best_state.sv",
    "rtl/branch_metric.sv",
    "rtl/carrier_nco.sv",
    "rtl/cdc_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/decision_delay.sv",
    "rtl/delay_line.sv",
    "rtl/derotator.sv",
    "rtl/epoch_fifo.sv",
    "rtl/epoch_slicer.sv",
    "rtl/error_detector.sv",
    "rtl/interpolator.sv",
    "rtl/joint_detector.sv",
    "rtl/lock_detector.sv",
    "rtl/matched_filter.sv",
    "rtl/misr32.sv",
    "rtl/neighbor_canceller.sv",
    "rtl/neighbor_fifo.sv",
    "rtl/neighbor_phase.sv",
    "rtl/output_formatter.sv",
    "rtl/phase_loop.sv",
    "rtl/phase_table.sv",
    "rtl/reg_block.sv",
    "rtl/replay_control.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_buffer.sv",
    "rtl/sincos_table.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_loop.sv",
    "rtl/timing_nco.sv",
    "rtl/traceback.sv",
    "rtl/tracker.sv",
    "rtl/tracker_regs.sv",
    "rtl/etching_acd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etching_acd_tb",
    "files": [
      "tb/etching_acd_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/sample_source.sv",
      "tb/decision_sink.sv",
      "tb/etching_acd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay_signature",
      "+test=resets",
      "+test=ahb",
      "+test=backpressure",
      "+test=neighbor_fast",
      "+test=neighbor_slow",
      "+test=top_rate_offset",
      "+test=canceller_alignment",
      "+test=neighbor_absent",
      "+test=record_replay",
      "+test=slow_clk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etching_acd.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desired_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
