{
  "top": "swa_engine",
  "files": [
    "build/compact/src/rtl/swa_pkg.sv",
    "build/compact/src/rtl/swa_tables_pkg.sv",
    "build/compact/src/rtl/lib/*.sv",
    "build/compact/src/rtl/tile/*.sv",
    "build/compact/src/rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swa_engine_tb",
    "files": [
      "build/compact/src/tb/swa_tb_*.sv",
      "build/compact/src/tb/swa_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early",
      "+test=ahead +seed=1",
      "+test=maxrise",
      "+test=extreme",
      "+test=window",
      "+test=sequences",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=config_race",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swa_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "swa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/engine_wide.func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Fast and Low-Complexity Operator for the Computation of the Arctangent of a Complex Number"
    ]
  }
}
