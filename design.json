{
  "top": "edf",
  "files": [
    "rtl/edf_apb.v",
    "rtl/edf_clock_gate.v",
    "rtl/edf_control.v",
    "rtl/edf_core_config.v",
    "rtl/edf_core_status.v",
    "rtl/edf_detail.v",
    "rtl/edf_frame.v",
    "rtl/edf_frame_timer.v",
    "rtl/edf_fused_memory.v",
    "rtl/edf_group_table.v",
    "rtl/edf_input.v",
    "rtl/edf_legall_analysis.v",
    "rtl/edf_level1.v",
    "rtl/edf_level2.v",
    "rtl/edf_magnitude_compare.v",
    "rtl/edf_majority.v",
    "rtl/edf_output.v",
    "rtl/edf_pass.v",
    "rtl/edf_pass_lowpass.v",
    "rtl/edf_plane_memory.v",
    "rtl/edf_position_activity.v",
    "rtl/edf_qshift_analysis.v",
    "rtl/edf_qshift_synthesis.v",
    "rtl/edf_reset_sync.v",
    "rtl/edf_select.v",
    "rtl/edf_sram.v",
    "rtl/edf_stream_buffer.v",
    "rtl/edf_sync2.v",
    "rtl/edf_word_backlog.v",
    "rtl/edf_write_queue.v",
    "rtl/edf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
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
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edf_tb",
    "files": [
      "tb/edf_tb_source.v",
      "tb/edf_tb_sink.v",
      "tb/edf_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=pauses",
      "+test=oneplane",
      "+test=backpressure +seed=1",
      "+test=markers",
      "+test=apb",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=reset_random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/edf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/edf_func.sdc"
    ]
  },
  "goal": {
    "figure": "strip_row_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
