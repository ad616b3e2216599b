{
  "top": "chub_cde",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "chub_cde_tb", "files": ["tb/chub_cde_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "model/cde_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/chub_cde/config.mk", "sdc": ["constraints/chub_cde_func.sdc"]},
  "goal": {"figure": "bench_scan_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
