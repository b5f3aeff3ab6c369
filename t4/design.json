{
  "top": "ttr_monitor_t4",
  "files": [
    "rtl/ttr_ahb_slave.v",
    "rtl/ttr_sync.v",
    "rtl/ttr_bridge.v",
    "rtl/ttr_clock_gate.v",
    "rtl/ttr_broadcast.v",
    "rtl/ttr_loop_filter.v",
    "rtl/ttr_carrier_pll.v",
    "rtl/ttr_log_ram.v",
    "rtl/ttr_logger.v",
    "rtl/ttr_sine_table.v",
    "rtl/ttr_nco.v",
    "rtl/ttr_mixer.v",
    "rtl/ttr_power.v",
    "rtl/ttr_regs.v",
    "rtl/ttr_reset_sync.v",
    "rtl/ttr_sample_in.v",
    "rtl/ttr_stream_out.v",
    "rtl/ttr_subcarrier_demod.v",
    "rtl/ttr_survivor_ram.v",
    "rtl/ttr_tone_correlator.v",
    "rtl/ttr_viterbi_acs.v",
    "rtl/ttr_viterbi_sync.v",
    "rtl/ttr_viterbi_traceback.v",
    "rtl/ttr_viterbi.v",
    "t4/rtl/ttr_monitor_t4.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttr_monitor_tb",
    "files": [
      "tb/ttr_ahb_master.sv",
      "t4/tb/ttr_monitor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload_t4",
      "+test=handoff +case=handoff_t4",
      "+test=core_reset +case=short_dumps_t4",
      "+test=fab_reset +case=short_dumps_t4",
      "+test=log_overflow +case=log_overflow_t4",
      "+test=backpressure +case=workload_t4",
      "+test=freeze +case=handoff_t4",
      "+test=short_dumps +case=short_dumps_t4",
      "+test=slip +case=slip_t4",
      "+test=sync_margin +case=sync_margin_t4",
      "+test=host +case=handoff_t4",
      "+test=collisions +case=collisions_t4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ttr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "t4/flow/config.mk",
    "sdc": [
      "constraints/ttr_monitor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
