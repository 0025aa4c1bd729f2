{
  "top": "tcf_partition",
  "files": [
    "rtl/tcf_pkg.sv",
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_reset_sync.sv",
    "rtl/tcf_snapshot_ram.sv",
    "rtl/tcf_multiplier.sv",
    "rtl/tcf_capture.sv",
    "rtl/tcf_pedestal.sv",
    "rtl/tcf_cascade.sv",
    "rtl/tcf_engine.sv",
    "rtl/tcf_coef_store.sv",
    "rtl/tcf_output_align.sv",
    "rtl/tcf_part_regs.sv",
    "rtl/tcf_root_enable.sv",
    "rtl/tcf_detector.sv",
    "rtl/tcf_lane.sv",
    "rtl/tcf_lane_pair.sv",
    "rtl/tcf_lane_control.sv",
    "rtl/tcf_snapshot_ctrl.sv",
    "rtl/tcf_adapt.sv",
    "rtl/tcf_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcf_partition_tb",
    "files": [
      "tb/tcf_partition_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stop_march",
      "+test=windows",
      "+test=bound",
      "+test=fullscale",
      "+test=memory",
      "+test=errors,reset",
      "+test=idle",
      "+test=recal",
      "+test=rounding",
      "+test=limits",
      "+test=restart_windows,recal_access"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcf_partition_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcf_partition/config.mk",
    "sdc": [
      "constraints/tcf_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
