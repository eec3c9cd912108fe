{
  "top": "lane_aggregator",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_front_end.sv",
    "rtl/deskew_fifo.sv",
    "rtl/alignment_controller.sv",
    "rtl/head_queue.sv",
    "rtl/rotation_crossbar.sv",
    "rtl/register_slice.sv",
    "rtl/control_registers.sv",
    "rtl/lane_aggregator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lane_aggregator_tb",
    "files": [
      "model/lane_aggregator_model.sv",
      "tb/lane_aggregator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_lanes",
      "+test=lock_thresholds",
      "+test=marker_faults",
      "+test=skew_overflow",
      "+test=lane_modes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers_parity",
      "+test=counter_saturation",
      "+test=marker_protocol",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_aggregator_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lane_aggregator_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
