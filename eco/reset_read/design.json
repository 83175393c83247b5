{
  "top": "thp_tributary",
  "files": [
    "build/reset_read/src/rtl/thp_sync.v",
    "build/reset_read/src/rtl/thp_clock_gate.v",
    "build/reset_read/src/rtl/thp_ram_64x64.v",
    "build/reset_read/src/rtl/thp_regs.v",
    "build/reset_read/src/rtl/thp_reg_cdc.v",
    "build/reset_read/src/rtl/thp_region.v",
    "build/reset_read/src/rtl/thp_coef.v",
    "build/reset_read/src/rtl/thp_adapt.v",
    "build/reset_read/src/rtl/thp_input.v",
    "build/reset_read/src/rtl/thp_base.v",
    "build/reset_read/src/rtl/thp_refl_tap.v",
    "build/reset_read/src/rtl/thp_refl_sum.v",
    "build/reset_read/src/rtl/thp_candidates.v",
    "build/reset_read/src/rtl/thp_select.v",
    "build/reset_read/src/rtl/thp_output.v",
    "build/reset_read/src/rtl/thp_tributary.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7042,
      "target_ns": 0.7042
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thp_tributary_tb",
    "files": [
      "build/reset_read/src/tb/thp_reference.sv",
      "build/reset_read/src/tb/thp_tributary_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=impulse +seed=2 +then=vectors",
      "+test=delays +seed=3",
      "+test=commits +seed=4",
      "+test=phase +seed=5",
      "+test=settle +seed=6",
      "+test=core_resets +seed=7",
      "+test=core_resets +seed=8 +phase=8",
      "+test=reg_resets +seed=9",
      "+test=reg_resets +seed=10 +phase=11 +core_reset_first",
      "+test=reset_reads +seed=11 +then=gaps",
      "+test=region +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/reset_read/src/model/thp_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_rate_gbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
