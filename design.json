{
  "top": "esch_top",
  "files": [
    "rtl/esch_pkg.sv",
    "rtl/lib/esch_clock_gate.sv",
    "rtl/lib/esch_ram_1r1w.sv",
    "rtl/lib/esch_ram_sp.sv",
    "rtl/lib/esch_sync.sv",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/part/esch_part.sv",
    "rtl/part/esch_part_bank.sv",
    "rtl/part/esch_part_cfg.sv",
    "rtl/part/esch_part_max_tree.sv",
    "rtl/part/esch_part_offer.sv",
    "rtl/part/esch_part_retq.sv",
    "rtl/part/esch_part_subtree.sv",
    "rtl/part/esch_part_take_select.sv",
    "rtl/top/esch_bus.sv",
    "rtl/top/esch_cplroute.sv",
    "rtl/top/esch_grant.sv",
    "rtl/top/esch_ingress.sv",
    "rtl/top/esch_pick.sv",
    "rtl/top/esch_pools.sv",
    "rtl/top/esch_regs.sv",
    "rtl/top/esch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esch_tb",
    "files": [
      "tb/esch_model.sv",
      "tb/esch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=sustained",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=single_part",
      "+test=one_bank",
      "+test=config",
      "+test=sweep",
      "+test=pool"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/esch_model.sv",
  "macros": [
    "esch_part",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esch_top/config.mk",
    "sdc": [
      "constraints/esch_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
