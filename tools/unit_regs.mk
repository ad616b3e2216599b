# REGISTER BLOCK UNIT TESTBENCH
UNIT_REGS_DIR  := build/regs_unit
UNIT_REGS_SEED ?= 1
UNIT_REGS_SRC  := $(shell cat tests/unit/regs/files.f) tests/unit/regs/files.f
UNIT_REGS_SIM  := $(UNIT_REGS_DIR)/obj/sim_regs
UNIT_REGS_MASK := $(UNIT_REGS_DIR)/masked

.PHONY: unit-regs unit-regs-four-state unit-regs-negative

$(UNIT_REGS_SIM): $(UNIT_REGS_SRC)
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_regs_tb \
	  -Mdir $(UNIT_REGS_DIR)/obj -o sim_regs -f tests/unit/regs/files.f

unit-regs: $(UNIT_REGS_SIM)
	$(UNIT_REGS_SIM)

# Same runs in four states, so that an unknown acknowledge or read word fails too.
unit-regs-four-state:
	poppy sim --timescale 1ns/1ps -f tests/unit/regs/files.f --top cde_regs_tb --seed $(UNIT_REGS_SEED)

# A copy of the port that masks reg_ack while the clk reset copy is low, the
# rule that lets an old acknowledge answer the next request. The testbench
# must fail on it, and must report the second read of the pair taking the
# first one's data. The first grep stops the rule if the edit no longer applies.
unit-regs-negative: $(UNIT_REGS_SRC)
	mkdir -p $(UNIT_REGS_MASK)
	sed 's/end else if (!ack_synced) begin/end else if (!ack_synced || !clk_rst_n_synced) begin/' \
	  rtl/cde_regs_port.sv > $(UNIT_REGS_MASK)/cde_regs_port.sv
	grep -q 'ack_synced || !clk_rst_n_synced' $(UNIT_REGS_MASK)/cde_regs_port.sv
	sed 's#rtl/cde_regs_port.sv#$(UNIT_REGS_MASK)/cde_regs_port.sv#' tests/unit/regs/files.f \
	  > $(UNIT_REGS_MASK)/files.f
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_regs_tb \
	  -Mdir $(UNIT_REGS_MASK)/obj -o sim_regs -f $(UNIT_REGS_MASK)/files.f
	! $(UNIT_REGS_MASK)/obj/sim_regs +verilator+error+limit+100000 > $(UNIT_REGS_MASK)/sim.log 2>&1
	grep -q 'second read' $(UNIT_REGS_MASK)/sim.log
	grep -c 'Assertion failed' $(UNIT_REGS_MASK)/sim.log

# SCORING UNIT TESTBENCH
UNIT_SCORE_SRC  := $(shell cat tests/unit/regs/score_files.f) tests/unit/regs/score_files.f
UNIT_SCORE_SIM  := $(UNIT_REGS_DIR)/score_obj/sim_score
UNIT_SCORE_TIES := $(UNIT_REGS_DIR)/ties

.PHONY: unit-score unit-score-four-state unit-score-negative

$(UNIT_SCORE_SIM): $(UNIT_SCORE_SRC)
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_score_tb \
	  -Mdir $(UNIT_REGS_DIR)/score_obj -o sim_score -f tests/unit/regs/score_files.f

unit-score: $(UNIT_SCORE_SIM)
	$(UNIT_SCORE_SIM)

unit-score-four-state:
	poppy sim --timescale 1ns/1ps -f tests/unit/regs/score_files.f --top cde_score_tb --seed $(UNIT_REGS_SEED)

# A copy of the unit that breaks ties toward the higher hypothesis. The testbench must fail on it.
unit-score-negative: $(UNIT_SCORE_SRC)
	mkdir -p $(UNIT_SCORE_TIES)
	sed 's/(candidate_hypothesis < best_hypothesis)/(candidate_hypothesis > best_hypothesis)/' \
	  rtl/cde_score.sv > $(UNIT_SCORE_TIES)/cde_score.sv
	grep -q 'candidate_hypothesis > best_hypothesis' $(UNIT_SCORE_TIES)/cde_score.sv
	sed 's#rtl/cde_score.sv#$(UNIT_SCORE_TIES)/cde_score.sv#' tests/unit/regs/score_files.f \
	  > $(UNIT_SCORE_TIES)/files.f
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_score_tb \
	  -Mdir $(UNIT_SCORE_TIES)/obj -o sim_score -f $(UNIT_SCORE_TIES)/files.f
	! $(UNIT_SCORE_TIES)/obj/sim_score +verilator+error+limit+1000 > $(UNIT_SCORE_TIES)/sim.log 2>&1
	grep -c 'Assertion failed' $(UNIT_SCORE_TIES)/sim.log
