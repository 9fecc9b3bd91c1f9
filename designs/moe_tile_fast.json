{
  "top": "moe_tile",
  "files": [
    "rtl/moe_pkg.sv",
    "rtl/moe_clock_gate.sv",
    "rtl/moe_pe.sv",
    "rtl/moe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "moe_tile_tb",
    "files": ["tb/moe_tile_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +period_ns=0.888",
      "+test=basic +period_ns=0.888",
      "+test=idle +period_ns=0.888",
      "+test=reset +period_ns=0.888",
      "+test=random +seed=1 +period_ns=0.888",
      "+test=random +seed=2 +period_ns=0.888"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/moe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/moe_tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
