{
  "top": "kluang_xce",
  "files": [
    "rtl/kluang_xce.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "proc_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "fe_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "host_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "proc_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe_rst_n", "active": "low", "sync": false},
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kluang_xce_tb",
    "files": ["tb/kluang_xce_tb.v"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/kluang_xce_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_edges_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
