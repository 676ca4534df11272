{
  "top": "shp_top",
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
    "rtl/shp_slice.sv",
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
    "rtl/shp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shp_top_tb",
    "files": [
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
      "+test=busy_ordering",
      "+test=fabreset +core_period_ns=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shp_model.py",
  "macros": [
    "shp_slice",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reschedules_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
