{
  "top": "ttr_monitor",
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
    "rtl/ttr_monitor.v"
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
      "tb/ttr_monitor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=handoff",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=log_overflow",
      "+test=backpressure",
      "+test=freeze",
      "+test=short_dumps",
      "+test=slip",
      "+test=sync_margin",
      "+test=host",
      "+test=collisions"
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
    "config": "flow/config.mk",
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
