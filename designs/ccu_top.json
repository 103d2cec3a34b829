{
  "top": "ccu_top",
  "files": [
    "rtl/common/ccu_pkg.sv",
    "rtl/common/ccu_sram_*.sv",
    "rtl/quadrant/*.sv",
    "rtl/central/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccu_top_tb",
    "files": [
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_ref_model.sv",
      "tb/ccu_l2_model.sv",
      "tb/ccu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=late_order",
      "+test=fill_stress +length=12000",
      "+test=preload",
      "+test=rebind",
      "+test=reset",
      "+test=refill",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=contended_set +l2_delay=1",
      "+test=contended_set +l2_delay=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ccu_ref_model.sv",
  "macros": [
    "ccu_quadrant",
    "ccu_central",
    "fakeram7_64x256",
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/ccu_top.mk",
    "sdc": [
      "constraints/ccu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_operand_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
