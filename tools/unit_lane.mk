# LANE UNIT TESTBENCH
UNIT_LANE_DIR  := build/lane_unit
UNIT_LANE_SEED ?= 1
UNIT_LANE_TAPS ?= 5
UNIT_LANE_SRC  := $(shell cat tests/unit/lane/files.f) tests/unit/lane/files.f

.PHONY: unit-lane unit-lane-taps unit-lane-four-state unit-lane-negative

$(UNIT_LANE_DIR)/taps%/sim_lane: $(UNIT_LANE_SRC)
	poppy verilate --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_cde_lane -GTAPS=$* \
	  -Mdir $(UNIT_LANE_DIR)/taps$*/obj -o ../sim_lane -f tests/unit/lane/files.f

$(UNIT_LANE_DIR)/taps%/vectors/expected.hex: tests/unit/lane/lane_vectors.py model/cde_model.py
	python3 tests/unit/lane/lane_vectors.py --taps $* --seed $(UNIT_LANE_SEED) \
	  --out $(UNIT_LANE_DIR)/taps$*/vectors

unit-lane: $(UNIT_LANE_DIR)/taps$(UNIT_LANE_TAPS)/sim_lane $(UNIT_LANE_DIR)/taps$(UNIT_LANE_TAPS)/vectors/expected.hex
	$(UNIT_LANE_DIR)/taps$(UNIT_LANE_TAPS)/sim_lane +vectors=$(UNIT_LANE_DIR)/taps$(UNIT_LANE_TAPS)/vectors

# Every tap count that the partition allows.
unit-lane-taps:
	for taps in 3 4 5 6 7; do $(MAKE) --no-print-directory -f tools/unit_lane.mk unit-lane UNIT_LANE_TAPS=$$taps || exit 1; done

# Same vectors in four states, so that an unknown result word fails too.
unit-lane-four-state: $(UNIT_LANE_DIR)/taps5/vectors/expected.hex
	poppy sim --timescale 1ns/1ps -f tests/unit/lane/files.f --top tb_cde_lane --seed $(UNIT_LANE_SEED) \
	  +vectors=$(UNIT_LANE_DIR)/taps5/vectors

# One expected bit is flipped, and the testbench must report it.
unit-lane-negative: $(UNIT_LANE_DIR)/taps5/sim_lane
	python3 tests/unit/lane/lane_vectors.py --corrupt --out $(UNIT_LANE_DIR)/corrupt
	! $(UNIT_LANE_DIR)/taps5/sim_lane +vectors=$(UNIT_LANE_DIR)/corrupt
