{
  "top": "shp_slice",
  "files": [
    "rtl/shp_regfile_128x64.sv",
    "rtl/shp_regfile_32x46.sv",
    "rtl/shp_slice_input.sv",
    "rtl/shp_slice_config.sv",
    "rtl/shp_debit_pipe.sv",
    "rtl/shp_divider.sv",
    "rtl/shp_reschedule_queue.sv",
    "rtl/shp_immediate_buffer.sv",
    "rtl/shp_calendar.sv",
    "rtl/shp_pending.sv",
    "rtl/shp_pop_out.sv",
    "rtl/shp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "shp_top_tb",
    "files": [
      "rtl/shp_sync.sv",
      "rtl/shp_reset_sync.sv",
      "rtl/shp_clamp.sv",
      "rtl/shp_clock_gate.sv",
      "rtl/shp_bus_stage.sv",
      "rtl/shp_debit_steer.sv",
      "rtl/shp_group_bucket.sv",
      "rtl/shp_tick.sv",
      "rtl/shp_pop_merge.sv",
      "rtl/shp_ahb_slave.sv",
      "rtl/shp_reg_bridge.sv",
      "rtl/shp_regs.sv",
      "rtl/shp_power_ctrl.sv",
      "rtl/shp_top.sv",
      "tb/shp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=single",
      "+test=background",
      "+test=resets",
      "+test=power",
      "+test=pwrgood",
      "+test=regs",
      "+test=directed",
      "+test=scanmode",
      "+test=busy",
      "+test=ordering"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/shp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_reschedules_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
