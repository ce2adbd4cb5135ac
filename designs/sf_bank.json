{
  "top": "sf_bank",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_256x128.sv",
    "rtl/sf_bank_sweep.sv",
    "rtl/sf_bank_slice.sv",
    "rtl/sf_bank_reduce_channel.sv",
    "rtl/sf_bank_reduce.sv",
    "rtl/sf_bank.sv"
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
    "sync": true
  },
  "bench": {
    "top": "cunene_sf_tb",
    "files": [
      "rtl/sf_sync.sv",
      "rtl/sf_regfile_64x64.sv",
      "rtl/sf_clock_reset.sv",
      "rtl/sf_axi_slave.sv",
      "rtl/sf_config.sv",
      "rtl/sf_foot_age.sv",
      "rtl/sf_foot_cam.sv",
      "rtl/sf_foot_check.sv",
      "rtl/sf_foot_pick.sv",
      "rtl/sf_foot_port.sv",
      "rtl/sf_foot_recall.sv",
      "rtl/sf_foot_result.sv",
      "rtl/sf_foot_sched.sv",
      "rtl/sf_foot_select.sv",
      "rtl/sf_foot_table.sv",
      "rtl/sf_foot.sv",
      "rtl/sf_head_queue.sv",
      "rtl/sf_head_recall.sv",
      "rtl/sf_head_snoop.sv",
      "rtl/sf_head.sv",
      "rtl/cunene_sf.sv",
      "tb/sf_ref_model.sv",
      "tb/cunene_sf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank6",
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
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_bank/config.mk",
    "sdc": [
      "constraints/sf_bank.sdc"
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
