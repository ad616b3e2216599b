# FFT ENGINE UNIT TESTBENCH
UNIT_FFT_DIR   := build/fft_unit
UNIT_FFT_SEED  ?= 1
UNIT_FFT_EXTRA ?= 12
UNIT_FFT_SIM   := $(UNIT_FFT_DIR)/obj/sim_fft
UNIT_FFT_SRC   := $(shell cat tests/unit/fft/files.f) tests/unit/fft/files.f

.PHONY: unit-fft unit-fft-four-state unit-fft-negative unit-fft-rom

$(UNIT_FFT_SIM): $(UNIT_FFT_SRC)
	poppy verilate --binary --timing -j 2 --timescale 1ns/1ps --top-module cde_fft_tb \
	  -Mdir $(UNIT_FFT_DIR)/obj -o sim_fft -f tests/unit/fft/files.f

$(UNIT_FFT_DIR)/vectors/frames.txt: tests/unit/fft/make_vectors.py model/cde_model.py
	python3 tests/unit/fft/make_vectors.py --output $(UNIT_FFT_DIR)/vectors \
	  --seed $(UNIT_FFT_SEED) --extra $(UNIT_FFT_EXTRA)

# The second run resets the engine mid-frame with four blocks in flight, then sends the set again.
unit-fft: $(UNIT_FFT_SIM) $(UNIT_FFT_DIR)/vectors/frames.txt
	$(UNIT_FFT_SIM) +vectors=$(UNIT_FFT_DIR)/vectors +frames=$$(cat $(UNIT_FFT_DIR)/vectors/frames.txt)
	$(UNIT_FFT_SIM) +vectors=$(UNIT_FFT_DIR)/vectors +frames=$$(cat $(UNIT_FFT_DIR)/vectors/frames.txt) +reset_word=1100

# Same vectors in four states, so that an unknown output word fails too.
unit-fft-four-state: $(UNIT_FFT_DIR)/vectors/frames.txt
	poppy sim --timescale 1ns/1ps -f tests/unit/fft/files.f --top cde_fft_tb --seed $(UNIT_FFT_SEED) \
	  +vectors=$(UNIT_FFT_DIR)/vectors +frames=$$(cat $(UNIT_FFT_DIR)/vectors/frames.txt)

# One expected bit is flipped, and the testbench must report it.
unit-fft-negative: $(UNIT_FFT_SIM)
	python3 tests/unit/fft/make_vectors.py --output $(UNIT_FFT_DIR)/corrupt --corrupt
	! $(UNIT_FFT_SIM) +vectors=$(UNIT_FFT_DIR)/corrupt +frames=$$(cat $(UNIT_FFT_DIR)/corrupt/frames.txt)

# The committed twiddle table must match its generator.
unit-fft-rom:
	mkdir -p $(UNIT_FFT_DIR)
	python3 scripts/gen_twiddle_rom.py --output $(UNIT_FFT_DIR)/cde_fft_twiddle_rom.sv
	cmp $(UNIT_FFT_DIR)/cde_fft_twiddle_rom.sv rtl/cde_fft_twiddle_rom.sv
