{
  "top": "adapt_top",
  "files": [
    "rtl/adapt_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/adapt_lane.sv",
    "rtl/lane/bank_memory.sv",
    "rtl/lane/lane_bank.sv",
    "rtl/lane/lane_bank_arbiter.sv",
    "rtl/lane/lane_bist_compare.sv",
    "rtl/lane/lane_error_context.sv",
    "rtl/lane/lane_gradient.sv",
    "rtl/lane/lane_regressor_select.sv",
    "rtl/lane/lane_sample_register.sv",
    "rtl/lane/lane_table_port.sv",
    "rtl/lane/lane_update_port.sv",
    "rtl/lane/lane_update_stage.sv",
    "rtl/top/adapt_top.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/lane_statistics.sv",
    "rtl/top/register_file.sv",
    "rtl/top/step_schedule.sv",
    "rtl/top/table_access.sv",
    "rtl/top/tap_controller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adapt_tb",
    "files": [
      "sim/macro_fault_pkg.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/adapt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=forwarding",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=spans",
      "+test=table",
      "+test=resets",
      "+test=bist",
      "+test=tap",
      "+test=registers",
      "+test=zero_error"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/adapt_lane.py",
  "macros": [
    "fakeregfile_64x64",
    "adapt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/adapt_top/func.sdc"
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
