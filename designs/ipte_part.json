{
  "top": "ipte_part",
  "files": [
    "rtl/ipte_pkg.sv",
    "rtl/lib/ipte_icg.sv",
    "rtl/lib/ipte_sram_pend.sv",
    "rtl/lib/ipte_sram_cfg.sv",
    "rtl/part/*.sv",
    "rtl/ipte_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipte_tb",
    "files": [
      "rtl/lib/ipte_sync.sv",
      "rtl/lib/ipte_rst_sync.sv",
      "rtl/top/*.sv",
      "rtl/ipte.sv",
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
    "instance": "dut.u_part_0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipte_part/config.mk",
    "sdc": [
      "flow/ipte_part/func.sdc",
      "flow/ipte_part/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
