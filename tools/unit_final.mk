# Unit benches of the final revision on the simulator, from the patched copy of final-source, against the
# reference model with the peaking taps.

UNIT_FINAL_SRC := build/final/src
UNIT_FINAL_OUT := build/final/unit
UNIT_FINAL_VECTORS = PYTHONPATH=model python3

UNIT_FINAL_SCALE := $(UNIT_FINAL_SRC)/rtl/cde_spectrum_cosine.sv $(UNIT_FINAL_SRC)/rtl/cde_spectrum_scale.sv \
	$(UNIT_FINAL_SRC)/rtl/cde_spectrum_product.sv $(UNIT_FINAL_SRC)/tests/unit/top/cde_spectrum_scale_tb.sv
UNIT_FINAL_DATAPATH := sim/models/fakeram_256x128.sv sim/models/fakeregfile_128x64.sv sim/models/fakeregfile_64x64.sv \
	sim/cells/ICGx1_ASAP7_75t_R.sv $(addprefix $(UNIT_FINAL_SRC)/rtl/,cde_clock_gate.sv cde_sram_256x128.sv \
	cde_rf_128x64.sv cde_rf_64x64.sv $(sort $(notdir $(wildcard rtl/cde_fft_*.sv))) cde_fft.sv cde_capture.sv \
	cde_sequencer.sv cde_spectrum_product.sv cde_spectrum_cosine.sv cde_spectrum_scale.sv cde_spectrum.sv \
	cde_fill_requantize.sv cde_fill.sv) $(UNIT_FINAL_SRC)/tests/unit/top/cde_datapath_tb.sv

# VECTORS
$(UNIT_FINAL_OUT)/scale/scale.hex: build/final/design.json model/cde_model.py model/synthetic.py
	$(UNIT_FINAL_VECTORS) $(UNIT_FINAL_SRC)/tests/unit/top/make_scale_vectors.py --cases $(UNIT_FINAL_SRC)/tests/cases \
	  --out $(UNIT_FINAL_OUT)/scale

$(UNIT_FINAL_OUT)/fibre_narrow/symbols.hex: build/final/design.json model/cde_model.py model/synthetic.py
	$(UNIT_FINAL_VECTORS) $(UNIT_FINAL_SRC)/tests/unit/top/make_vectors.py fibre --offset 1 --shift 7 --peak 28 fa \
	  --out $(UNIT_FINAL_OUT)/fibre_narrow

$(UNIT_FINAL_OUT)/saturate_extreme/symbols.hex: build/final/design.json model/cde_model.py
	$(UNIT_FINAL_VECTORS) $(UNIT_FINAL_SRC)/tests/unit/top/make_vectors.py saturate --offset 3 --shift 3 --peak 7f 80 \
	  --out $(UNIT_FINAL_OUT)/saturate_extreme

$(UNIT_FINAL_OUT)/fibre/symbols.hex: build/final/design.json model/cde_model.py model/synthetic.py
	$(UNIT_FINAL_VECTORS) $(UNIT_FINAL_SRC)/tests/unit/top/make_vectors.py fibre --offset 1 --shift 7 \
	  --out $(UNIT_FINAL_OUT)/fibre

# SCALED TRIAL PRODUCT
# The broken copy truncates instead of rounding, which the reset taps cannot show.
.PHONY: unit-final unit-final-scale unit-final-datapath
unit-final-scale: $(UNIT_FINAL_OUT)/scale/scale.hex
	poppy sim $(UNIT_FINAL_SCALE) --top cde_spectrum_scale_tb --seed 1 +vectors=$(UNIT_FINAL_OUT)/scale/scale.hex
	@mkdir -p $(UNIT_FINAL_OUT)/broken
	sed "s/34'sd8192/34'sd0/" $(UNIT_FINAL_SRC)/rtl/cde_spectrum_scale.sv > $(UNIT_FINAL_OUT)/broken/cde_spectrum_scale.sv
	! cmp -s $(UNIT_FINAL_SRC)/rtl/cde_spectrum_scale.sv $(UNIT_FINAL_OUT)/broken/cde_spectrum_scale.sv
	! poppy sim $(subst $(UNIT_FINAL_SRC)/rtl/cde_spectrum_scale.sv,$(UNIT_FINAL_OUT)/broken/cde_spectrum_scale.sv,$(UNIT_FINAL_SCALE)) \
	  --top cde_spectrum_scale_tb --seed 1 +vectors=$(UNIT_FINAL_OUT)/scale/scale.hex > $(UNIT_FINAL_OUT)/broken/scale.log 2>&1
	grep "BENCH FAIL" $(UNIT_FINAL_OUT)/broken/scale.log

# DATAPATH WITH PEAKING
# The broken copy looks the cosine up one bin early. Only taps with an outer part can show it.
unit-final-datapath: $(UNIT_FINAL_OUT)/fibre_narrow/symbols.hex $(UNIT_FINAL_OUT)/saturate_extreme/symbols.hex \
    $(UNIT_FINAL_OUT)/fibre/symbols.hex
	poppy sim $(UNIT_FINAL_DATAPATH) --top cde_datapath_tb --seed 1 +vectors=$(UNIT_FINAL_OUT)/fibre_narrow +offset=1 +shift=7 +passes=7 +seed=1
	poppy sim $(UNIT_FINAL_DATAPATH) --top cde_datapath_tb --seed 2 +vectors=$(UNIT_FINAL_OUT)/fibre_narrow +offset=1 +shift=7 +passes=1 +seed=2
	poppy sim $(UNIT_FINAL_DATAPATH) --top cde_datapath_tb --seed 3 +vectors=$(UNIT_FINAL_OUT)/saturate_extreme +offset=3 +shift=3 +passes=3 +seed=3
	poppy sim $(UNIT_FINAL_DATAPATH) --top cde_datapath_tb --seed 1 +vectors=$(UNIT_FINAL_OUT)/fibre +offset=1 +shift=7 +passes=7 +seed=1
	@mkdir -p $(UNIT_FINAL_OUT)/broken
	sed 's/({read_trial_row\[4:0\], read_word})/(trial_bin)/' $(UNIT_FINAL_SRC)/rtl/cde_spectrum.sv \
	  > $(UNIT_FINAL_OUT)/broken/cde_spectrum.sv
	! cmp -s $(UNIT_FINAL_SRC)/rtl/cde_spectrum.sv $(UNIT_FINAL_OUT)/broken/cde_spectrum.sv
	! poppy sim $(subst $(UNIT_FINAL_SRC)/rtl/cde_spectrum.sv,$(UNIT_FINAL_OUT)/broken/cde_spectrum.sv,$(UNIT_FINAL_DATAPATH)) \
	  --top cde_datapath_tb --seed 2 +vectors=$(UNIT_FINAL_OUT)/fibre_narrow +offset=1 +shift=7 +passes=1 +seed=2 \
	  > $(UNIT_FINAL_OUT)/broken/datapath.log 2>&1
	grep "BENCH FAIL" $(UNIT_FINAL_OUT)/broken/datapath.log

unit-final: unit-final-scale unit-final-datapath
