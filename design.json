{
  "top": "orsay_eq_l2",
  "files": [
    "rtl/lib/*.v",
    "rtl/mem/*.v",
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "orsay_eq_tb",
    "files": [
      "tb/orsay_eq_tb.sv"
    ],
    "inc": [],
    "defines": {
      "ORSAY_TOP": "orsay_eq_l2",
      "ORSAY_LANES": "2"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=starve +seed=1",
      "+test=backpressure",
      "+test=restart",
      "+test=enable",
      "+test=core_reset",
      "+test=fabric_reset,dropped_read",
      "+test=lone,constant,clamp",
      "+test=burst,leak +limit_ns=400000",
      "+test=registers,steady +limit_ns=400000",
      "+test=stall_sweep",
      "+test=freeze,freeze_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orsay_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
