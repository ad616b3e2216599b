{
  "top": "cde_lane",
  "files": ["rtl/cde_clock_gate.sv", "rtl/cde_sram_256x64.sv", "rtl/cde_sram_64x256.sv", "rtl/cde_lane_multiplier.sv", "rtl/cde_lane_equalizer.sv", "rtl/cde_lane_control.sv", "rtl/cde_lane_store.sv", "rtl/cde_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "chub_cde_tb", "files": ["tb/chub_cde_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "instance": "dut.u_lane0", "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "model/cde_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/cde_lane/config.mk", "sdc": ["constraints/cde_lane_func.sdc"]},
  "goal": {"figure": "bench_scan_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
