rtl/cde_clock_gate.sv
rtl/cde_sram_256x128.sv
rtl/cde_sram_256x64.sv
rtl/cde_sram_64x256.sv
rtl/cde_rf_128x64.sv
rtl/cde_rf_64x64.sv
sim/models/fakeram_256x128.sv
sim/models/fakeram_256x64.sv
sim/models/fakeram7_64x256.sv
sim/models/fakeregfile_128x64.sv
sim/models/fakeregfile_64x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/memory/cde_memory_tb.sv
