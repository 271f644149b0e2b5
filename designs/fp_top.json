{
  "top": "fp_top",
  "files": ["rtl/fp_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {
    "top": "fp_tb",
    "files": ["tb/fp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fp_model.py",
  "macros": ["fp_tile", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["flow/constraints/fp_top.func.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
