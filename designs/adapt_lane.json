{
  "top": "adapt_lane",
  "files": [
    "rtl/adapt_pkg.sv",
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
    "rtl/lane/lane_update_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adapt_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_synchronizer.sv",
      "rtl/common/synchronizer.sv",
      "rtl/top/adapt_top.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/bist_controller.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/lane_statistics.sv",
      "rtl/top/register_file.sv",
      "rtl/top/step_schedule.sv",
      "rtl/top/table_access.sv",
      "rtl/top/tap_controller.sv",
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
    "instance": "dut.u_lane0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/adapt_lane/func.sdc"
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
