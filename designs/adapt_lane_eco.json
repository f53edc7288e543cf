{
  "top": "adapt_lane",
  "files": [
    "build/eco/src/rtl/adapt_pkg.sv",
    "build/eco/src/rtl/lane/adapt_lane.sv",
    "build/eco/src/rtl/lane/bank_memory.sv",
    "build/eco/src/rtl/lane/lane_bank.sv",
    "build/eco/src/rtl/lane/lane_bank_arbiter.sv",
    "build/eco/src/rtl/lane/lane_bist_compare.sv",
    "build/eco/src/rtl/lane/lane_error_context.sv",
    "build/eco/src/rtl/lane/lane_gradient.sv",
    "build/eco/src/rtl/lane/lane_regressor_select.sv",
    "build/eco/src/rtl/lane/lane_sample_register.sv",
    "build/eco/src/rtl/lane/lane_table_port.sv",
    "build/eco/src/rtl/lane/lane_update_port.sv",
    "build/eco/src/rtl/lane/lane_update_stage.sv"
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
      "build/eco/src/rtl/common/clock_gate.sv",
      "build/eco/src/rtl/common/reset_synchronizer.sv",
      "build/eco/src/rtl/common/synchronizer.sv",
      "build/eco/src/rtl/top/adapt_top.sv",
      "build/eco/src/rtl/top/axi_slave.sv",
      "build/eco/src/rtl/top/bist_controller.sv",
      "build/eco/src/rtl/top/clock_reset.sv",
      "build/eco/src/rtl/top/lane_statistics.sv",
      "build/eco/src/rtl/top/register_file.sv",
      "build/eco/src/rtl/top/step_schedule.sv",
      "build/eco/src/rtl/top/table_access.sv",
      "build/eco/src/rtl/top/tap_controller.sv",
      "build/eco/src/sim/macro_fault_pkg.sv",
      "build/eco/src/sim/fakeregfile_64x64.sv",
      "build/eco/src/tb/adapt_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/adapt_lane.py",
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
