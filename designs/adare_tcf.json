{
  "top": "adare_tcf",
  "files": [
    "rtl/tcf_pkg.sv",
    "rtl/tcf_clock_gate.sv",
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
    "rtl/tcf_partition.sv",
    "rtl/tcf_sync.sv",
    "rtl/tcf_reset_sync.sv",
    "rtl/tcf_derand_ram.sv",
    "rtl/tcf_gray_counter.sv",
    "rtl/tcf_apb_slave.sv",
    "rtl/tcf_bridge.sv",
    "rtl/tcf_top_regs.sv",
    "rtl/tcf_frame_counter.sv",
    "rtl/tcf_zero_suppress.sv",
    "rtl/tcf_packer.sv",
    "rtl/tcf_fifo_write.sv",
    "rtl/tcf_fifo_read.sv",
    "rtl/adare_tcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "apb_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adare_tcf_tb",
    "files": [
      "tb/adare_tcf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=overlap",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=stream_reset",
      "+test=stream_reset +seed=2",
      "+test=apb_reset",
      "+test=min_reset",
      "+test=drop_saturation",
      "+test=registers",
      "+test=burst32,core_reset_cluster"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcf_top_model.py",
  "macros": [
    "tcf_partition",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/adare_tcf/config.mk",
    "sdc": [
      "constraints/adare_tcf.sdc"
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
