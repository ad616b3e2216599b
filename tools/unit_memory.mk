# MEMORY WRAPPER UNIT TESTBENCH
UNIT_MEMORY_DIR  := build/memory_unit
UNIT_MEMORY_SEED ?= 1
UNIT_MEMORY_SRC  := $(shell cat tests/unit/memory/files.f) tests/unit/memory/files.f
UNIT_MEMORY_SIM  := $(UNIT_MEMORY_DIR)/obj/sim_memory
UNIT_MEMORY_OPEN := $(UNIT_MEMORY_DIR)/open_gate

.PHONY: unit-memory unit-memory-four-state unit-memory-negative

$(UNIT_MEMORY_SIM): $(UNIT_MEMORY_SRC)
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_memory_tb \
	  -Mdir $(UNIT_MEMORY_DIR)/obj -o sim_memory -f tests/unit/memory/files.f

unit-memory: $(UNIT_MEMORY_SIM)
	$(UNIT_MEMORY_SIM)

# Same traffic in four states, so that an unknown read word fails too.
unit-memory-four-state:
	poppy sim --threads 1 --timescale 1ns/1ps -f tests/unit/memory/files.f --top cde_memory_tb --seed $(UNIT_MEMORY_SEED)

# A copy of the clock gate with its test enable inverted, the change of sign-off's surviving mutant on a
# trial store's gate, here in every wrapper of the copy. The gate is then open outside test mode and
# follows the enable in test mode, while the read data stays the same. The bench must fail on both
# clock rules and on no output. The first grep stops the rule if the edit no longer applies.
unit-memory-negative: $(UNIT_MEMORY_SRC)
	mkdir -p $(UNIT_MEMORY_OPEN)
	sed 's/\.SE   (test_enable)/.SE   (~test_enable)/' rtl/cde_clock_gate.sv > $(UNIT_MEMORY_OPEN)/cde_clock_gate.sv
	grep -q '(~test_enable)' $(UNIT_MEMORY_OPEN)/cde_clock_gate.sv
	sed 's#rtl/cde_clock_gate.sv#$(UNIT_MEMORY_OPEN)/cde_clock_gate.sv#' tests/unit/memory/files.f \
	  > $(UNIT_MEMORY_OPEN)/files.f
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_memory_tb \
	  -Mdir $(UNIT_MEMORY_OPEN)/obj -o sim_memory -f $(UNIT_MEMORY_OPEN)/files.f
	! $(UNIT_MEMORY_OPEN)/obj/sim_memory +verilator+error+limit+100000 > $(UNIT_MEMORY_OPEN)/sim.log 2>&1
	grep -m 1 'macro clock rose on a cycle without an access outside test mode' $(UNIT_MEMORY_OPEN)/sim.log
	grep -m 1 'macro clock stopped in test mode' $(UNIT_MEMORY_OPEN)/sim.log
	grep ' 0 missing access edges, 0 output mismatches' $(UNIT_MEMORY_OPEN)/sim.log

# RESULT READ PATH UNIT TESTBENCH
UNIT_READ_DIR   := build/memory_unit/read_path
UNIT_READ_SRC   := $(shell cat tests/unit/regs/read_path_files.f) tests/unit/regs/read_path_files.f
UNIT_READ_SIM   := $(UNIT_READ_DIR)/obj/sim_read_path
UNIT_READ_EARLY := $(UNIT_READ_DIR)/early_ack

.PHONY: unit-read-path unit-read-path-four-state unit-read-path-negative

$(UNIT_READ_SIM): $(UNIT_READ_SRC)
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_read_path_tb \
	  -Mdir $(UNIT_READ_DIR)/obj -o sim_read_path -f tests/unit/regs/read_path_files.f

unit-read-path: $(UNIT_READ_SIM)
	$(UNIT_READ_SIM)

unit-read-path-four-state:
	poppy sim --threads 1 --timescale 1ns/1ps -f tests/unit/regs/read_path_files.f --top cde_read_path_tb \
	  --seed $(UNIT_MEMORY_SEED)

# A copy of the register file that ends a RESULT read on the scoring unit's acknowledge itself rather than
# on its registered copy, so that the read takes the word of the read before. The bench must fail on it.
unit-read-path-negative: $(UNIT_READ_SRC)
	mkdir -p $(UNIT_READ_EARLY)
	sed 's/(trial_ack | result_ack_q);/(trial_ack | result_ack);/' rtl/cde_regs_file.sv \
	  > $(UNIT_READ_EARLY)/cde_regs_file.sv
	grep -q 'forward_done = (phase == PHASE_FORWARD) & (trial_ack | result_ack);' $(UNIT_READ_EARLY)/cde_regs_file.sv
	sed 's#rtl/cde_regs_file.sv#$(UNIT_READ_EARLY)/cde_regs_file.sv#' tests/unit/regs/read_path_files.f \
	  > $(UNIT_READ_EARLY)/files.f
	poppy verilate --binary --timing -j 1 --timescale 1ns/1ps --top-module cde_read_path_tb \
	  -Mdir $(UNIT_READ_EARLY)/obj -o sim_read_path -f $(UNIT_READ_EARLY)/files.f
	! $(UNIT_READ_EARLY)/obj/sim_read_path +verilator+error+limit+100000 > $(UNIT_READ_EARLY)/sim.log 2>&1
	grep -m 1 'plain read, RESULT .* read .*, expected' $(UNIT_READ_EARLY)/sim.log
	grep -c 'Assertion failed' $(UNIT_READ_EARLY)/sim.log

# CLOCK GATE LATCHES
# The top's four-state run of check-four-state, with a monitor bound to every clock gate cell. The bench
# holds rst_n low from power-up, and every latch must be known at each clk edge from the fifth on, since a
# reset acts within four edges of its own clock. The RTL has 12 gates in the top's own units and 4 in each
# lane, and each prints one line.
UNIT_LATCH_DIR     := build/memory_unit/gate_latch
UNIT_LATCH_MONITOR := tests/checks/gate_latch_monitor.sv
UNIT_LATCH_GATES   := 28

.PHONY: unit-gate-latch unit-gate-latch-negative

# One run: log, design sources.
define gate_latch_run
	$(CHECK_SIM) --top four_state_tb --seed 1 $(SIM_MODELS) $(2) tests/checks/four_state_tb.sv $(UNIT_LATCH_MONITOR) \
	  > $(1) 2>&1
endef

unit-gate-latch:
	@mkdir -p $(UNIT_LATCH_DIR)
	$(call gate_latch_run,$(UNIT_LATCH_DIR)/top.log,$(TOP_RTL)) \
	  || { grep -m 12 -e 'gate latch unknown' -e '^LATCH FAIL' $(UNIT_LATCH_DIR)/top.log; tail -4 $(UNIT_LATCH_DIR)/top.log; exit 1; }
	@grep -q '^CHECKED ' $(UNIT_LATCH_DIR)/top.log || { echo "FAIL: the four-state run ended early"; exit 1; }
	@! grep '^LATCH FAIL' $(UNIT_LATCH_DIR)/top.log
	@gates=$$(grep -c '^LATCH PASS' $(UNIT_LATCH_DIR)/top.log); \
	  test $$gates -eq $(UNIT_LATCH_GATES) || { echo "FAIL: $$gates gate latches checked, $(UNIT_LATCH_GATES) expected"; exit 1; }; \
	  echo "PASS: $$gates gate latches known from clk edge 5 on"

# A lane control copy whose datapath enable has lost its reset. Each lane's gate is open during reset and
# its latch is unknown from the end of reset until the lane's first start. The run must fail on it.
UNIT_LATCH_UNRESET := $(UNIT_LATCH_DIR)/unreset

unit-gate-latch-negative:
	@mkdir -p $(UNIT_LATCH_UNRESET)
	sed -z "s/      write_row <= '0;\n      datapath_enable <= 1'b0;\n/      write_row <= '0;\n/" \
	  rtl/cde_lane_control.sv > $(UNIT_LATCH_UNRESET)/cde_lane_control.sv
	test $$(diff rtl/cde_lane_control.sv $(UNIT_LATCH_UNRESET)/cde_lane_control.sv | grep -c '^<') -eq 1
	! $(call gate_latch_run,$(UNIT_LATCH_UNRESET)/top.log,\
	  $(subst rtl/cde_lane_control.sv,$(UNIT_LATCH_UNRESET)/cde_lane_control.sv,$(TOP_RTL)))
	grep -m 1 'u_lane0.u_clock_gate.u_icg.u_latch_monitor: gate latch unknown' $(UNIT_LATCH_UNRESET)/top.log
	grep '^LATCH FAIL' $(UNIT_LATCH_UNRESET)/top.log
