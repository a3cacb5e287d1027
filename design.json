{
  "top": "meerkat_trr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/event_counter.sv",
    "rtl/capture_fifo.sv",
    "rtl/symbol_integrator.sv",
    "rtl/descriptor_queue.sv",
    "rtl/delay_line.sv",
    "rtl/sign_line.sv",
    "rtl/amplitude_tracker.sv",
    "rtl/canceller.sv",
    "rtl/code_nco.sv",
    "rtl/code_register.sv",
    "rtl/pn_generator.sv",
    "rtl/epl_correlator.sv",
    "rtl/power_discriminator.sv",
    "rtl/loop_filter.sv",
    "rtl/tracking_report.sv",
    "rtl/chip_timing_loop.sv",
    "rtl/acq_sequencer.sv",
    "rtl/sample_broadcast.sv",
    "rtl/correlator_lane.sv",
    "rtl/lane_array.sv",
    "rtl/accumulator_ctrl.sv",
    "rtl/result_arbiter.sv",
    "rtl/ring_node.sv",
    "rtl/mbist_stage.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist_record.sv",
    "rtl/mbist_control.sv",
    "rtl/reg_bank.sv",
    "rtl/meerkat_trr.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/delay_ram.sv",
    "rtl/ihp/acc_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6,
      "target_ns": 6.6
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meerkat_tb",
    "files": [
      "tb/meerkat_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_symbols",
      "+test=long_symbols",
      "+test=rate_step",
      "+test=full_search",
      "+test=res_stall",
      "+test=tracking",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=drop",
      "+test=drop_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/meerkat_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/design/meerkat_trr.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
