rtl/cde_clock_gate.sv
rtl/cde_sram_256x64.sv
rtl/cde_sram_64x256.sv
rtl/cde_lane_multiplier.sv
rtl/cde_lane_equalizer.sv
rtl/cde_lane_control.sv
rtl/cde_lane_store.sv
rtl/cde_lane.sv
sim/models/fakeram_256x64.sv
sim/models/fakeram7_64x256.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/lane/tb_cde_lane.sv
