{
  "top": "dwln_top",
  "files": [],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dwln_tb",
    "files": ["tb/models/fakeram7_256x256.v", "tb/models/fakeram_256x128.v", "tb/dwln_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dwln_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "dwln_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/dwln_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
