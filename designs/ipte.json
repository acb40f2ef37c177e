{
  "top": "ipte",
  "files": [
    "rtl/ipte_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/part/*.sv",
    "rtl/ipte_part.sv",
    "rtl/top/*.sv",
    "rtl/ipte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipte_tb",
    "files": [
      "tb/ipte_tb_pkg.sv",
      "tb/ipte_tb_memory.sv",
      "tb/ipte_tb_ring.sv",
      "tb/ipte_tb_cores.sv",
      "tb/ipte_tb_ingress.sv",
      "tb/ipte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=scan",
      "+test=miss",
      "+test=flush",
      "+test=config",
      "+test=ring",
      "+test=axi_error",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ipte_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "ipte_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipte/config.mk",
    "sdc": [
      "flow/ipte/func.sdc",
      "flow/ipte/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msgs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
