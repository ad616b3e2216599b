# Datapath bench of the top on the simulator, against the reference model.

UNIT_TOP_OUT := build/top_rtl/unit
UNIT_TOP_RTL := sim/models/fakeram_256x128.sv sim/models/fakeregfile_128x64.sv sim/models/fakeregfile_64x64.sv \
	sim/cells/ICGx1_ASAP7_75t_R.sv rtl/cde_clock_gate.sv rtl/cde_sram_256x128.sv rtl/cde_rf_128x64.sv rtl/cde_rf_64x64.sv \
	$(sort $(wildcard rtl/cde_fft_*.sv)) rtl/cde_fft.sv \
	rtl/cde_capture.sv rtl/cde_sequencer.sv rtl/cde_spectrum_product.sv rtl/cde_spectrum.sv \
	rtl/cde_fill_requantize.sv rtl/cde_fill.sv tests/unit/top/cde_datapath_tb.sv

$(UNIT_TOP_OUT)/fibre/symbols.hex: tests/unit/top/make_vectors.py model/cde_model.py model/synthetic.py
	python3 tests/unit/top/make_vectors.py fibre --offset 1 --shift 7 --out $(UNIT_TOP_OUT)/fibre

$(UNIT_TOP_OUT)/saturate/symbols.hex: tests/unit/top/make_vectors.py model/cde_model.py
	python3 tests/unit/top/make_vectors.py saturate --offset 3 --shift 3 --out $(UNIT_TOP_OUT)/saturate

.PHONY: unit-top
unit-top: $(UNIT_TOP_OUT)/fibre/symbols.hex $(UNIT_TOP_OUT)/saturate/symbols.hex
	poppy sim $(UNIT_TOP_RTL) --top cde_datapath_tb --seed 1 +vectors=$(UNIT_TOP_OUT)/fibre +offset=1 +shift=7 +passes=7 +seed=1
	poppy sim $(UNIT_TOP_RTL) --top cde_datapath_tb --seed 2 +vectors=$(UNIT_TOP_OUT)/fibre +offset=1 +shift=7 +passes=1 +seed=2
	poppy sim $(UNIT_TOP_RTL) --top cde_datapath_tb --seed 3 +vectors=$(UNIT_TOP_OUT)/saturate +offset=3 +shift=3 +passes=3 +seed=3

.PHONY: unit-top-product
unit-top-product:
	poppy sim rtl/cde_spectrum_product.sv tests/unit/top/cde_spectrum_product_tb.sv --top cde_spectrum_product_tb --seed 1 +seed=1
	! poppy sim rtl/cde_spectrum_product.sv tests/unit/top/cde_spectrum_product_tb.sv --top cde_spectrum_product_tb --seed 1 +seed=1 +bias=16384

unit-top: unit-top-product
