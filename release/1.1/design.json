{
  "top": "tbs_top",
  "files": [
    "rtl/tbs_pkg.sv",
    "rtl/tbs_sync2.sv",
    "rtl/tbs_reset_sync.sv",
    "rtl/tbs_clock_gate.sv",
    "rtl/tbs_sram_256x48.sv",
    "rtl/tbs_async_fifo.sv",
    "release/1.1/rtl/tbs_crossing_ctrl.sv",
    "release/1.1/rtl/tbs_packet_decoder.sv",
    "rtl/tbs_config_regs.sv",
    "rtl/tbs_shape_library.sv",
    "release/1.1/rtl/tbs_out_arbiter.sv",
    "rtl/tbs_commit_timer.sv",
    "rtl/tbs_matched_filter.sv",
    "rtl/tbs_interp_divider.sv",
    "rtl/tbs_peak_detector.sv",
    "rtl/tbs_burst_framer.sv",
    "release/1.1/rtl/tbs_ratio_divider.sv",
    "rtl/tbs_lpos_viterbi.sv",
    "rtl/tbs_history_writer.sv",
    "release/1.1/rtl/tbs_report_writer.sv",
    "release/1.1/rtl/tbs_channel.sv",
    "release/1.1/rtl/tbs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_servo",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_servo_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbs_tb",
    "files": [
      "release/1.1/tb/tbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases-1.1"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=commits",
      "+test=commit_gap",
      "+test=arithmetic",
      "+test=frame_errors",
      "+test=history",
      "+test=overflow",
      "+test=reset_servo",
      "+test=reset_fabric",
      "+test=disabled",
      "+test=lpos"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tbs_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
