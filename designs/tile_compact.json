{
  "top": "swa_tile",
  "files": [
    "build/compact/src/rtl/swa_pkg.sv",
    "build/compact/src/rtl/swa_tables_pkg.sv",
    "build/compact/src/rtl/lib/swa_clock_gate.sv",
    "build/compact/src/rtl/lib/swa_check_enable.sv",
    "build/compact/src/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "feed_in_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "swa_engine_tb",
    "files": [
      "build/compact/src/rtl/lib/swa_sync.sv",
      "build/compact/src/rtl/lib/swa_reset_sync.sv",
      "build/compact/src/rtl/lib/swa_sram_256x256.sv",
      "build/compact/src/rtl/lib/swa_sram_128x64.sv",
      "build/compact/src/rtl/engine/*.sv",
      "build/compact/src/tb/swa_tb_*.sv",
      "build/compact/src/tb/swa_engine_tb.sv"
    ],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
