{
  "top": "cde_lane",
  "files": ["rtl/cde_clock_gate.sv", "rtl/cde_sram_256x64.sv", "rtl/cde_sram_64x256.sv", "rtl/cde_lane_multiplier.sv", "rtl/cde_lane_equalizer.sv", "rtl/cde_lane_control.sv", "rtl/cde_lane_store.sv", "rtl/cde_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "chub_cde_tb",
            "files": ["rtl/cde_sync.sv",
                      "rtl/cde_reset_sync.sv",
                      "rtl/cde_sram_256x128.sv",
                      "rtl/cde_rf_128x64.sv",
                      "rtl/cde_rf_64x64.sv",
                      "rtl/cde_fft_conjugate.sv",
                      "rtl/cde_fft_butterfly.sv",
                      "rtl/cde_fft_rotate.sv",
                      "rtl/cde_fft_memory_stage.sv",
                      "rtl/cde_fft_stage.sv",
                      "rtl/cde_fft_multiplier.sv",
                      "rtl/cde_fft_twiddle_rom.sv",
                      "rtl/cde_fft_twiddle.sv",
                      "rtl/cde_fft.sv",
                      "rtl/cde_regs_port.sv",
                      "rtl/cde_regs_file.sv",
                      "rtl/cde_regs.sv",
                      "rtl/cde_score.sv",
                      "rtl/cde_capture.sv",
                      "rtl/cde_sequencer.sv",
                      "rtl/cde_spectrum_product.sv",
                      "rtl/cde_spectrum.sv",
                      "rtl/cde_fill_requantize.sv",
                      "rtl/cde_fill.sv",
                      "rtl/chub_cde.sv",
                      "tb/chub_cde_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 40, "instance": "dut.u_lane0",
            "plusargs": ["+test=workload",
                         "+test=fullscale",
                         "+test=saturation",
                         "+test=rotation",
                         "+test=p3",
                         "+test=backpressure",
                         "+test=collisions",
                         "+test=reset_scan",
                         "+test=reset_access",
                         "+test=reset_access +seed=2",
                         "+test=reset_reg",
                         "+test=test_mode"]},
  "spec": "doc/spec.rst",
  "model": "model/cde_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/cde_lane/config.mk", "sdc": ["constraints/cde_lane_func.sdc"]},
  "goal": {"figure": "bench_scan_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
