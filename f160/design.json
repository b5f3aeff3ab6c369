{
  "top": "ttr_monitor_f160",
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
    "f160/rtl/ttr_monitor_f160.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "f160/tb/ttr_monitor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.25",
      "+test=handoff +period_ns=6.25",
      "+test=core_reset +period_ns=6.25",
      "+test=fab_reset +period_ns=6.25",
      "+test=log_overflow +period_ns=6.25",
      "+test=backpressure +period_ns=6.25",
      "+test=freeze +period_ns=6.25",
      "+test=short_dumps +period_ns=6.25",
      "+test=slip +period_ns=6.25",
      "+test=sync_margin +period_ns=6.25",
      "+test=host +period_ns=6.25",
      "+test=collisions +period_ns=6.25"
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
    "config": "f160/flow/config.mk",
    "sdc": [
      "f160/constraints/ttr_monitor.func.sdc"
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
