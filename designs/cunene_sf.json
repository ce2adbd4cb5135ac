{
  "top": "cunene_sf",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_256x128.sv",
    "rtl/sf_regfile_64x64.sv",
    "rtl/sf_clock_reset.sv",
    "rtl/sf_axi_slave.sv",
    "rtl/sf_config.sv",
    "rtl/sf_foot_pick.sv",
    "rtl/sf_foot_select.sv",
    "rtl/sf_foot_age.sv",
    "rtl/sf_foot_cam.sv",
    "rtl/sf_foot_check.sv",
    "rtl/sf_foot_port.sv",
    "rtl/sf_foot_recall.sv",
    "rtl/sf_foot_result.sv",
    "rtl/sf_foot_sched.sv",
    "rtl/sf_foot_table.sv",
    "rtl/sf_foot.sv",
    "rtl/sf_head_queue.sv",
    "rtl/sf_head_snoop.sv",
    "rtl/sf_head_recall.sv",
    "rtl/sf_head.sv",
    "rtl/sf_bank_slice.sv",
    "rtl/sf_bank_reduce_channel.sv",
    "rtl/sf_bank_reduce.sv",
    "rtl/sf_bank_sweep.sv",
    "rtl/sf_bank.sv",
    "rtl/cunene_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8334,
      "target_ns": 0.8334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cunene_sf_tb",
    "files": [
      "tb/sf_ref_model.sv",
      "tb/cunene_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sharers",
      "+test=conflicts",
      "+test=reserve",
      "+test=errors",
      "+test=parity",
      "+test=resets",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "sf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cunene_sf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
