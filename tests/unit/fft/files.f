rtl/cde_fft.sv
rtl/cde_fft_butterfly.sv
rtl/cde_fft_conjugate.sv
rtl/cde_fft_rotate.sv
rtl/cde_fft_stage.sv
rtl/cde_fft_memory_stage.sv
rtl/cde_fft_multiplier.sv
rtl/cde_fft_twiddle.sv
rtl/cde_fft_twiddle_rom.sv
rtl/cde_rf_64x64.sv
rtl/cde_clock_gate.sv
rtl/cde_rf_128x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
sim/models/fakeregfile_64x64.sv
sim/models/fakeregfile_128x64.sv
tests/unit/fft/cde_fft_tb.sv
