{
  "top": "moe_engine",
  "files": [
    "rtl/moe_pkg.sv",
    "rtl/moe_sync.sv",
    "rtl/moe_skid.sv",
    "rtl/moe_clock_gate.sv",
    "rtl/moe_sram_64x28.sv",
    "rtl/moe_sram_64x256.sv",
    "rtl/moe_rf_128x64.sv",
    "rtl/moe_reset_tree.sv",
    "rtl/moe_apb_regs.sv",
    "rtl/moe_config_sync.sv",
    "rtl/moe_assign.sv",
    "rtl/moe_dispatch.sv",
    "rtl/moe_weight_in.sv",
    "rtl/moe_sched.sv",
    "rtl/moe_skew.sv",
    "rtl/moe_pe.sv",
    "rtl/moe_tile.sv",
    "rtl/moe_accum.sv",
    "rtl/moe_bf16_mul.sv",
    "rtl/moe_out_lane.sv",
    "rtl/moe_result_fifo.sv",
    "rtl/moe_drain.sv",
    "rtl/moe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "macros": [
    {"name": "fakeram7_64x28", "model": ["tb/macros/fakeram7_64x28.sv"]},
    {"name": "fakeram7_64x256", "model": ["tb/macros/fakeram7_64x256.sv"]},
    {"name": "fakeregfile_128x64", "model": ["tb/macros/fakeregfile_128x64.sv"]},
    {"name": "moe_tile"}
  ],
  "bench": {
    "top": "moe_engine_tb",
    "files": ["tb/moe_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +period_ns=0.888",
      "+test=stalls +case=stalls,readport +period_ns=0.888",
      "+test=shapes +period_ns=0.888",
      "+test=slices,tokens128 +period_ns=0.888",
      "+test=extremes +case=extremes,readport,rounding +period_ns=0.888",
      "+test=reset_core,reset_pending +period_ns=0.888",
      "+test=reset_apb,reset_take +period_ns=0.888",
      "+test=dr4 +case=dr4,spacing +period_ns=0.888",
      "+test=idle +period_ns=0.888",
      "+test=handover,reset_commit +period_ns=0.888",
      "+test=apb +period_ns=0.888",
      "+test=setups,setups_stalls +period_ns=0.888"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/moe_model.py",
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/moe_engine.sdc"]},
  "goal": {"figure": "bench_batch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
