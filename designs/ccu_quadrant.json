{
  "top": "ccu_quadrant",
  "files": [
    "rtl/common/ccu_pkg.sv",
    "rtl/common/ccu_sram_l0_*.sv",
    "rtl/quadrant/*.sv"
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
      "rtl/common/ccu_sram_l1_*.sv",
      "rtl/central/*.sv",
      "rtl/top/*.sv",
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_ref_model.sv",
      "tb/ccu_l2_model.sv",
      "tb/ccu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_quadrant_0",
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
    "fakeram7_64x256",
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/ccu_quadrant.mk",
    "sdc": [
      "constraints/ccu_quadrant_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
