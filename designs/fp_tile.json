{
  "top": "fp_tile",
  "files": ["rtl/fp_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "fp_tb",
    "files": ["tb/fp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["flow/constraints/fp_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
