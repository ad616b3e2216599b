# PROJECT CHECKS
# Targets that sign-off does not measure. Each script judges its own log, and a
# run that ends without the script's verdict fails.
CHECKS_DIR := build/checks
CHECK_SIM ?= poppy sim --threads 2 --build-threads 2
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(sort $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v))
CELL_LIBRARY = $(addprefix -v ,$(KIT_CELL_MODELS) $(KIT_CELLS)/empty.v)
OWN_CELLS = $(sort $(wildcard sim/cells/*.sv))

.PHONY: checks check-scan-shift check-four-state check-slvt check-update-loop check-flat-timing \
  check-memory-vias check-drc-markers check-capture-window check-negative

checks: check-scan-shift check-four-state check-slvt check-update-loop check-scan-shift-final check-slvt-final \
  check-flat-timing check-memory-vias check-drc-markers check-capture-window check-top-cell-drop

# Each script on a bad input, which it must reject.
check-negative: check-scan-shift-negative check-four-state-negative check-slvt-negative \
  check-update-loop-negative check-flat-timing-negative check-memory-vias-negative check-drc-markers-negative \
  check-capture-window-negative check-top-cell-drop-negative

# PLACED NETLISTS
# Each level's netlist is written from its placed database whenever that is newer. The checks only read
# the layout and never start one of its stages.
PLACED_cde_lane = $(CHECKS_DIR)/netlists/cde_lane_place.v
PLACED_chub_cde = $(CHECKS_DIR)/netlists/chub_cde_place.v

.PHONY: placed-netlist-cde_lane placed-netlist-chub_cde
placed-netlist-cde_lane placed-netlist-chub_cde: placed-netlist-%:
	@test -f build/$*/3_place.odb || { echo "FAIL: build/$*/3_place.odb is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/netlists
	@if [ ! -f $(PLACED_$*) ] || [ build/$*/3_place.odb -nt $(PLACED_$*) ]; then \
	  echo "writing $(PLACED_$*)"; \
	  DB=build/$*/3_place.odb NETLIST=$(PLACED_$*) $(PNR) -no_init -no_splash -exit -threads 1 tools/write_netlist.tcl \
	    > $(CHECKS_DIR)/netlists/$*_place.log 2>&1 || { tail -20 $(CHECKS_DIR)/netlists/$*_place.log; exit 1; }; \
	fi

# SCAN SHIFT
# The placed netlists unless others are given, such as the final ones. The top's lanes come in as the
# lane's own netlist.
SCAN_NETLIST_cde_lane ?= $(PLACED_cde_lane)
SCAN_NETLIST_chub_cde ?= $(PLACED_chub_cde)
SCAN_SOURCES_cde_lane = $(SCAN_NETLIST_cde_lane) sim/models/fakeram_256x64.sv sim/models/fakeram7_64x256.sv
SCAN_SOURCES_chub_cde = $(SCAN_NETLIST_chub_cde) $(SCAN_NETLIST_cde_lane) $(sort $(wildcard sim/models/*.sv))
SCAN_DEFINES_chub_cde = -DSCAN_TOP
SCAN_ARGS_cde_lane = --netlist $(SCAN_NETLIST_cde_lane) --chains 6
SCAN_ARGS_chub_cde = --netlist $(SCAN_NETLIST_chub_cde) --chains 12 \
  --lane-netlist $(SCAN_NETLIST_cde_lane) --lanes 4 --lane-chains 6
SCAN_CHAIN_LIMIT = 800
SCAN_DIR ?= $(CHECKS_DIR)/scan

# One shift run: name, level, sources.
define scan_run
	@mkdir -p $(SCAN_DIR)
	@test -f $(KIT_CELLS)/empty.v || { echo "FAIL: no cell models in $(KIT_CELLS)"; exit 1; }
	python3 scripts/cell_variants.py --models $(KIT_CELL_MODELS) $(OWN_CELLS) \
	  --netlists $(filter %.v,$(3)) --out $(SCAN_DIR)/$(1)_cells.v
	$(CHECK_SIM) --top scan_shift_tb -nospecify --seed 1 $(SCAN_DEFINES_$(2)) tests/checks/scan_shift_tb.sv \
	  $(3) $(SCAN_DIR)/$(1)_cells.v $(OWN_CELLS) $(CELL_LIBRARY) \
	  > $(SCAN_DIR)/$(1).log 2>&1 || { tail -20 $(SCAN_DIR)/$(1).log; exit 1; }
endef

.PHONY: check-scan-shift-cde_lane check-scan-shift-chub_cde
check-scan-shift: check-scan-shift-cde_lane check-scan-shift-chub_cde

check-scan-shift-cde_lane: placed-netlist-cde_lane
check-scan-shift-chub_cde: placed-netlist-chub_cde placed-netlist-cde_lane
check-scan-shift-cde_lane check-scan-shift-chub_cde: check-scan-shift-%:
	$(call scan_run,$*,$*,$(SCAN_SOURCES_$*))
	python3 scripts/scan_shift.py --log $(SCAN_DIR)/$*.log $(SCAN_ARGS_$*) --limit $(SCAN_CHAIN_LIMIT) \
	  | tee $(SCAN_DIR)/$*.txt

# The final netlists, once both levels are routed.
FINAL_cde_lane = build/cde_lane/6_final.v
FINAL_chub_cde = build/chub_cde/6_final.v

.PHONY: check-scan-shift-final
check-scan-shift-final:
	$(MAKE) --no-print-directory check-scan-shift-cde_lane check-scan-shift-chub_cde \
	  SCAN_NETLIST_cde_lane=$(FINAL_cde_lane) SCAN_NETLIST_chub_cde=$(FINAL_chub_cde) SCAN_DIR=$(CHECKS_DIR)/scan_final

# One SI pin of the lane is tied low, and the chain through it must show as broken. A cell with no
# regular-threshold model must stop the wrappers.
.PHONY: check-scan-shift-negative
check-scan-shift-negative: placed-netlist-cde_lane
	@mkdir -p $(SCAN_DIR)
	printf 'module odd;\n  FOOx1_ASAP7_75t_SL u_odd (.A(a));\nendmodule\n' > $(SCAN_DIR)/odd.v
	! python3 scripts/cell_variants.py --models $(KIT_CELL_MODELS) --netlists $(SCAN_DIR)/odd.v \
	  --out $(SCAN_DIR)/odd_cells.v
	sed "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_NETLIST_cde_lane) > $(SCAN_DIR)/broken_lane.v
	$(call scan_run,broken,cde_lane,$(SCAN_DIR)/broken_lane.v $(filter %.sv,$(SCAN_SOURCES_cde_lane)))
	! python3 scripts/scan_shift.py --log $(SCAN_DIR)/broken.log --netlist $(SCAN_DIR)/broken_lane.v \
	  --chains 6 --limit $(SCAN_CHAIN_LIMIT) > $(SCAN_DIR)/broken.txt
	grep "does not give back" $(SCAN_DIR)/broken.txt

# SCAN PORT CLOCKS
# Every scan port of each level, in both modes, must be timed for setup and hold on the clock of the flops
# of its chain (scripts/scan_ports.tcl). The checks run on the routed netlists, the top with the lane's
# hand-off view; SCAN_PORTS_NETLIST_chub_cde names another top's.
SCAN_PORTS_DIR ?= $(CHECKS_DIR)/scan_ports
SCAN_PORTS_NETLIST_cde_lane ?= $(FINAL_cde_lane)
SCAN_PORTS_NETLIST_chub_cde ?= $(FINAL_chub_cde)
SCAN_PORTS_LANE_LIB ?= build/cde_lane/views/cde_lane_FF.lib
scan_ports = LEVEL=$(1) NETLIST=$(2) SDC=$(3) LANE_LIB=$(5) FLOW_HOME=$(FLOW_HOME) \
  $(PNR) -no_init -no_splash -exit -threads 2 scripts/scan_ports.tcl > $(4) 2>&1

.PHONY: check-scan-ports check-scan-ports-negative
checks: check-scan-ports
check-scan-ports:
	@mkdir -p $(SCAN_PORTS_DIR)
	@failed=0; \
	for level in cde_lane chub_cde; do \
	  netlist=$(SCAN_PORTS_NETLIST_cde_lane); \
	  if [ $$level = chub_cde ]; then netlist=$(SCAN_PORTS_NETLIST_chub_cde); fi; \
	  for mode in func shift; do \
	    log=$(SCAN_PORTS_DIR)/$${level}_$$mode.log; \
	    $(call scan_ports,$$level,$$netlist,constraints/$${level}_$$mode.sdc,$$log,$(SCAN_PORTS_LANE_LIB)) || failed=1; \
	    grep -h -e '^SCAN PORTS' -e '^FAIL' $$log || { echo "FAIL: $$level $$mode ended without a result"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# The same on the placed levels, the top with the placed lane's view, for CI.
.PHONY: check-scan-ports-placed
check-scan-ports-placed: placed-netlist-cde_lane placed-netlist-chub_cde
	$(MAKE) --no-print-directory check-scan-ports SCAN_PORTS_NETLIST_cde_lane=$(PLACED_cde_lane) \
	  SCAN_PORTS_NETLIST_chub_cde=$(PLACED_chub_cde) SCAN_PORTS_LANE_LIB=build/cde_lane/abstract/cde_lane_FF.lib \
	  SCAN_PORTS_DIR=$(CHECKS_DIR)/scan_ports_placed

# The shift constraints with chain 0's ports put back on clk, as release 1.4's were, must fail: scan_in[0]
# and scan_out[0] lose their hold check to the clock crossing's cut. Run on the placed top with the placed
# lane's view, so that it needs no routed layout.
check-negative: check-scan-ports-negative
check-scan-ports-negative: placed-netlist-chub_cde
	@mkdir -p $(SCAN_PORTS_DIR)
	sed -e '/scan_in\[0\]\|scan_out\[0\]/d' -e 's/for {set chain 1} {$$chain < 36}/for {set chain 0} {$$chain < 36}/' \
	  constraints/chub_cde_shift.sdc > $(SCAN_PORTS_DIR)/chain0_on_clk.sdc
	! cmp -s constraints/chub_cde_shift.sdc $(SCAN_PORTS_DIR)/chain0_on_clk.sdc
	! $(call scan_ports,chub_cde,$(PLACED_chub_cde),$(SCAN_PORTS_DIR)/chain0_on_clk.sdc,$(SCAN_PORTS_DIR)/negative.log,build/cde_lane/abstract/cde_lane_FF.lib)
	grep "^FAIL: scan_in\[0\] has no hold check" $(SCAN_PORTS_DIR)/negative.log
	grep "^FAIL: scan_out\[0\] has no hold check" $(SCAN_PORTS_DIR)/negative.log

# FOUR-STATE RESET
# The RTL top from an unknown start, memories included. FOUR_STATE_DESIGN and FOUR_STATE_BENCH name a
# patched copy's design file and bench instead.
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_BENCH ?= tests/checks/four_state_tb.sv
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOUR_STATE_DESIGN)"))["files"]))')
SIM_MODELS = $(sort $(wildcard sim/models/*.sv)) $(OWN_CELLS)

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(CHECK_SIM) --top four_state_tb --seed 1 $(SIM_MODELS) $(TOP_RTL) $(FOUR_STATE_BENCH) \
	  > $(FOUR_STATE_DIR)/top.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/top.log; exit 1; }
	python3 scripts/four_state.py --log $(FOUR_STATE_DIR)/top.log | tee $(FOUR_STATE_DIR)/top.txt

# The scoring unit's copy loses the reset of ho_valid, which must show as unknown.
.PHONY: check-four-state-negative
check-four-state-negative:
	@mkdir -p $(FOUR_STATE_DIR)/broken
	sed -z "s/if (!rst_n) begin\n      ho_valid <= 1'b0;/if (!rst_n) begin\n      ho_valid <= ho_valid;/" \
	  rtl/cde_score.sv > $(FOUR_STATE_DIR)/broken/cde_score.sv
	! cmp -s rtl/cde_score.sv $(FOUR_STATE_DIR)/broken/cde_score.sv
	$(CHECK_SIM) --top four_state_tb --seed 1 $(SIM_MODELS) \
	  $(subst rtl/cde_score.sv,$(FOUR_STATE_DIR)/broken/cde_score.sv,$(TOP_RTL)) tests/checks/four_state_tb.sv \
	  > $(FOUR_STATE_DIR)/broken.log 2>&1 || true
	! python3 scripts/four_state.py --log $(FOUR_STATE_DIR)/broken.log > $(FOUR_STATE_DIR)/broken.txt
	grep "UNKNOWN ho_valid" $(FOUR_STATE_DIR)/broken.txt

# READ-DATA FIX
# The four-state bench holds reg_rdata known at every acknowledge. On both revisions' sources with release
# 1.2's read-data fix taken back out of the register file (eco/rdata_rtl.patch reversed), it must find
# reg_rdata unknown.
RDATA_FIX = eco/rdata_rtl.patch

.PHONY: check-four-state-rdata-negative
check-negative: check-four-state-rdata-negative
check-four-state-rdata-negative: final-source
	@mkdir -p $(CHECKS_DIR)/four_state_rdata_negative
	for pair in base:design.json:rtl final:build/final/design.json:build/final/src/rtl; do \
	  name=$${pair%%:*}; rest=$${pair#*:}; design=$${rest%%:*}; source=$${rest#*:}; \
	  unfixed=$(CHECKS_DIR)/four_state_rdata_negative/$$name/cde_regs_file.sv; mkdir -p $$(dirname $$unfixed); \
	  patch -R -s -o - $$source/cde_regs_file.sv < $(RDATA_FIX) > $$unfixed || exit 1; \
	  $(CHECK_SIM) --top four_state_tb --seed 1 $(SIM_MODELS) \
	    $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$design \
	      | sed "s|$$source/cde_regs_file.sv|$$unfixed|") \
	    tests/checks/four_state_tb.sv > $(CHECKS_DIR)/four_state_rdata_negative/$$name.log 2>&1; \
	  ! python3 scripts/four_state.py --log $(CHECKS_DIR)/four_state_rdata_negative/$$name.log \
	    > $(CHECKS_DIR)/four_state_rdata_negative/$$name.txt || exit 1; \
	  grep -m 1 "UNKNOWN reg_rdata" $(CHECKS_DIR)/four_state_rdata_negative/$$name.txt || exit 1; \
	done

# FOUR-STATE NETLISTS
# Both levels' final netlists from an unknown start, with the trial stores loaded. Each flop that is still
# unknown at the end of the first reset must belong to a register that the specification lists as unknown.
FOUR_STATE_FINAL_DIR = $(CHECKS_DIR)/four_state_final
FOUR_STATE_NETLIST_chub_cde ?= $(FINAL_chub_cde)
FOUR_STATE_NETLIST_cde_lane ?= $(FINAL_cde_lane)
FOUR_STATE_NETLISTS = $(FOUR_STATE_NETLIST_chub_cde) $(FOUR_STATE_NETLIST_cde_lane)

.PHONY: check-four-state-final check-four-state-final-negative four-state-final-inputs
checks: check-four-state-final
check-negative: check-four-state-final-negative

# The lane's unit bench holds the full-flag wait and the idle datapath clock, which the top cannot reach.
checks: unit-lane
check-negative: unit-lane-negative

# The memories' gated clocks, RESULT reads under rst_n and the clock gates' latches after reset.
checks: unit-memory unit-read-path unit-gate-latch
check-negative: unit-memory-negative unit-read-path-negative unit-gate-latch-negative

# One netlist run: log name, defines.
define four_state_netlist_run
	$(CHECK_SIM) --top four_state_tb -nospecify --seed 1 -DNETLIST $(2) -I$(FOUR_STATE_FINAL_DIR) \
	  $(FOUR_STATE_BENCH) $(FOUR_STATE_NETLISTS) $(sort $(wildcard sim/models/*.sv)) \
	  $(FOUR_STATE_FINAL_DIR)/cells.v $(OWN_CELLS) $(CELL_LIBRARY) > $(FOUR_STATE_FINAL_DIR)/$(1).log 2>&1
endef

four-state-final-inputs:
	@mkdir -p $(FOUR_STATE_FINAL_DIR)
	@test -f $(KIT_CELLS)/empty.v || { echo "FAIL: no cell models in $(KIT_CELLS)"; exit 1; }
	python3 scripts/cell_variants.py --models $(KIT_CELL_MODELS) $(OWN_CELLS) --netlists $(FOUR_STATE_NETLISTS) \
	  --out $(FOUR_STATE_FINAL_DIR)/cells.v
	python3 scripts/flop_census.py --netlist $(FOUR_STATE_NETLIST_chub_cde) \
	  --lane-netlist $(FOUR_STATE_NETLIST_cde_lane) --out $(FOUR_STATE_FINAL_DIR)/flop_census.svh

check-four-state-final: four-state-final-inputs
	$(call four_state_netlist_run,top,) || { tail -20 $(FOUR_STATE_FINAL_DIR)/top.log; exit 1; }
	python3 scripts/four_state.py --log $(FOUR_STATE_FINAL_DIR)/top.log --spec doc/spec.rst \
	  | tee $(FOUR_STATE_FINAL_DIR)/top.txt

# With the trial stores left unloaded, the unknown costs must reach ho_valid. A copy of the specification
# that no longer lists the hand-off data register must fail the census of the passing run, which is made
# first.
check-four-state-final-negative: check-four-state-final
	$(call four_state_netlist_run,unloaded,-DTRIAL_UNLOADED) || true
	! python3 scripts/four_state.py --log $(FOUR_STATE_FINAL_DIR)/unloaded.log --spec doc/spec.rst \
	  > $(FOUR_STATE_FINAL_DIR)/unloaded.txt
	grep "UNKNOWN ho_valid" $(FOUR_STATE_FINAL_DIR)/unloaded.txt
	sed 's/``u_score.ho_data``/``u_score.ho_data_unlisted``/' doc/spec.rst > $(FOUR_STATE_FINAL_DIR)/spec_unlisted.rst
	! cmp -s doc/spec.rst $(FOUR_STATE_FINAL_DIR)/spec_unlisted.rst
	! python3 scripts/four_state.py --log $(FOUR_STATE_FINAL_DIR)/top.log \
	  --spec $(FOUR_STATE_FINAL_DIR)/spec_unlisted.rst > $(FOUR_STATE_FINAL_DIR)/unlisted.txt
	grep "u_score.ho_data (40 bits) is unknown after reset but not listed" $(FOUR_STATE_FINAL_DIR)/unlisted.txt

# SLVT SHARE
# Synthesized and placed netlists of both levels, and the whole design with four lanes.
SLVT_LIMIT = 35
SLVT_NETLISTS = --netlist lane_synth=build/cde_lane/synth/cde_lane.v \
  --netlist top_synth=build/chub_cde/synth/chub_cde.v \
  --netlist lane_place=$(PLACED_cde_lane) --netlist top_place=$(PLACED_chub_cde)

check-slvt: placed-netlist-cde_lane placed-netlist-chub_cde
	@mkdir -p $(CHECKS_DIR)/slvt
	python3 scripts/slvt_share.py $(SLVT_NETLISTS) --whole top_place+lane_place*4 --limit $(SLVT_LIMIT) \
	  | tee $(CHECKS_DIR)/slvt/share.txt

.PHONY: check-slvt-final
check-slvt-final:
	@mkdir -p $(CHECKS_DIR)/slvt
	python3 scripts/slvt_share.py --netlist lane_final=$(FINAL_cde_lane) --netlist top_final=$(FINAL_chub_cde) \
	  --whole top_final+lane_final*4 --limit $(SLVT_LIMIT) | tee $(CHECKS_DIR)/slvt/final.txt

# A lane netlist with every regular cell turned SLVT must fail.
.PHONY: check-slvt-negative
check-slvt-negative: placed-netlist-cde_lane
	@mkdir -p $(CHECKS_DIR)/slvt
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(PLACED_cde_lane) > $(CHECKS_DIR)/slvt/all_slvt.v
	! python3 scripts/slvt_share.py --netlist all_slvt=$(CHECKS_DIR)/slvt/all_slvt.v --limit $(SLVT_LIMIT) \
	  > $(CHECKS_DIR)/slvt/negative.txt
	grep "SLVT share" $(CHECKS_DIR)/slvt/negative.txt

# UPDATE LOOP
# The lane's RTL at the specification's tap count and at both ends of its range.
UPDATE_LOOP_DIR = $(CHECKS_DIR)/update_loop
UPDATE_LOOP_TAPS = 3 5 7
UPDATE_LOOP_LIMIT = 12
LANE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cde_lane.json"))["files"]))')
LANE_MODELS = sim/models/fakeram_256x64.sv sim/models/fakeram7_64x256.sv $(OWN_CELLS)

# One run a tap count: sources, log folder.
define update_loop_runs
	@mkdir -p $(2)
	for taps in $(UPDATE_LOOP_TAPS); do \
	  $(CHECK_SIM) --top update_loop_tb --seed 1 -GTAPS=$$taps $(LANE_MODELS) $(1) tests/checks/update_loop_tb.sv \
	    > $(2)/taps$$taps.log 2>&1 || { tail -20 $(2)/taps$$taps.log; exit 1; }; \
	done
endef

check-update-loop:
	$(call update_loop_runs,$(LANE_RTL),$(UPDATE_LOOP_DIR))
	python3 scripts/update_loop.py $(foreach taps,$(UPDATE_LOOP_TAPS),--log $(UPDATE_LOOP_DIR)/taps$(taps).log) \
	  --spec doc/spec.rst --limit $(UPDATE_LOOP_LIMIT) | tee $(UPDATE_LOOP_DIR)/loop.txt

# A control copy that writes the Y taps one cycle late must fail.
.PHONY: check-update-loop-negative
check-update-loop-negative:
	@mkdir -p $(UPDATE_LOOP_DIR)/broken
	sed -e 's/localparam int LOOP = 12;/localparam int LOOP = 13;/' \
	  -e 's/assign update_y = valid_pipe\[11\];/assign update_y = valid_pipe[12];/' \
	  rtl/cde_lane_control.sv > $(UPDATE_LOOP_DIR)/broken/cde_lane_control.sv
	test $$(diff rtl/cde_lane_control.sv $(UPDATE_LOOP_DIR)/broken/cde_lane_control.sv | grep -c '^>') -eq 2
	$(call update_loop_runs,$(subst rtl/cde_lane_control.sv,$(UPDATE_LOOP_DIR)/broken/cde_lane_control.sv,$(LANE_RTL)),$(UPDATE_LOOP_DIR)/broken)
	! python3 scripts/update_loop.py $(foreach taps,$(UPDATE_LOOP_TAPS),--log $(UPDATE_LOOP_DIR)/broken/taps$(taps).log) \
	  --spec doc/spec.rst --limit $(UPDATE_LOOP_LIMIT) > $(UPDATE_LOOP_DIR)/broken/loop.txt
	grep "the specification gives" $(UPDATE_LOOP_DIR)/broken/loop.txt

# FLAT TIMING
# Both levels' final netlists with each lane copy's parasitics, setup at SS and hold at FF in each mode.
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_TOP_NETLIST ?= build/chub_cde/6_final.v
FLAT_LANE_NETLIST ?= build/cde_lane/6_final.v
FLAT_TOP_SPEF ?= build/chub_cde/6_final.spef
FLAT_LANE_SPEF ?= build/cde_lane/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_RUNS = func_SS func_FF shift_SS shift_FF

# Every mode and corner runs, and the check fails afterwards if one did: folder, netlists, parasitics, clocks.
define flat_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} REPORT_DIR=$(1) FLOW_HOME=$(FLOW_HOME) CLOCKS=$(6) \
	    TOP_NETLIST=$(2) LANE_NETLIST=$(3) TOP_SPEF=$(4) LANE_SPEF=$(5) \
	    $(PNR) -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl > $(1)/$$run.log 2>&1 || failed=1; \
	  grep -h -e '^FLAT ' -e '^FAIL' $(1)/$$run.log || { echo "FAIL: $$run ended without a result"; tail -5 $(1)/$$run.log; failed=1; }; \
	done; \
	exit $$failed
endef

check-flat-timing:
	$(call flat_runs,$(FLAT_DIR)/final,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_LANE_SPEF),$(FLAT_CLOCKS))

# DRY RUN
# The placed netlists with parasitics estimated from the placement and ideal clocks, until both levels are
# routed. Its slack says nothing about sign-off.
.PHONY: check-flat-timing-dry-run estimate-spef-cde_lane estimate-spef-chub_cde
estimate-spef-cde_lane estimate-spef-chub_cde: estimate-spef-%:
	@mkdir -p $(FLAT_DIR)/estimate
	LEVEL=$* FLOW_HOME=$(FLOW_HOME) DB=build/$*/3_place.odb SPEF=$(FLAT_DIR)/estimate/$*.spef \
	  $(PNR) -no_init -no_splash -exit -threads 2 scripts/estimate_spef.tcl > $(FLAT_DIR)/estimate/$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/estimate/$*.log; exit 1; }

check-flat-timing-dry-run: placed-netlist-cde_lane placed-netlist-chub_cde estimate-spef-cde_lane estimate-spef-chub_cde
	$(call flat_runs,$(FLAT_DIR)/dry_run,$(PLACED_chub_cde),$(PLACED_cde_lane),$(FLAT_DIR)/estimate/chub_cde.spef,$(FLAT_DIR)/estimate/cde_lane.spef,ideal)

# A lane SPEF cut off after its first net leaves the lane copies unannotated, which must fail, and so
# must an estimate from a missing database. The placed lane, which has no clock tree, beside the final
# top must fail the clock balance.
.PHONY: check-flat-timing-negative
check-flat-timing-negative: placed-netlist-cde_lane placed-netlist-chub_cde estimate-spef-cde_lane estimate-spef-chub_cde
	@mkdir -p $(FLAT_DIR)/negative
	! LEVEL=cde_lane FLOW_HOME=$(FLOW_HOME) DB=$(FLAT_DIR)/negative/missing.odb SPEF=$(FLAT_DIR)/negative/missing.spef \
	  $(PNR) -no_init -no_splash -exit -threads 1 scripts/estimate_spef.tcl > $(FLAT_DIR)/negative/estimate.log 2>&1
	grep "missing.odb is missing" $(FLAT_DIR)/negative/estimate.log
	awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_DIR)/estimate/cde_lane.spef > $(FLAT_DIR)/negative/cde_lane.spef
	! MODE=func CORNER=SS REPORT_DIR=$(FLAT_DIR)/negative FLOW_HOME=$(FLOW_HOME) CLOCKS=ideal \
	  TOP_NETLIST=$(PLACED_chub_cde) LANE_NETLIST=$(PLACED_cde_lane) \
	  TOP_SPEF=$(FLAT_DIR)/estimate/chub_cde.spef LANE_SPEF=$(FLAT_DIR)/negative/cde_lane.spef \
	  $(PNR) -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl > $(FLAT_DIR)/negative/func_SS.log 2>&1
	grep "drivers without parasitics" $(FLAT_DIR)/negative/func_SS.log
	! MODE=func CORNER=SS REPORT_DIR=$(FLAT_DIR)/negative FLOW_HOME=$(FLOW_HOME) CLOCKS=propagated \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(PLACED_cde_lane) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_DIR)/estimate/cde_lane.spef \
	  $(PNR) -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl > $(FLAT_DIR)/negative/balance.log 2>&1
	grep "balance u_lane0 .* FAIL" $(FLAT_DIR)/negative/balance.log

# MEMORY SUPPLY VIAS
# Stands in for the deck's M4 width rules at the supply vias onto the lane's memories, which sign-off
# reads at the top without the memories' pins (the top's drc row in signoff/pending). The lane's final
# DEF is read, since its copies at the top carry the same vias.
MEMORY_VIA_DIR = $(CHECKS_DIR)/memory_vias
MEMORY_VIA_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_64x256.lef)
memory_vias = LEFS="$(MEMORY_VIA_LEFS)" DEF=$(1) MEMORIES="fakeram_256x64 fakeram7_64x256" \
  $(PNR) -no_init -no_splash -exit -threads 1 scripts/memory_pin_vias.tcl > $(2) 2>&1

.PHONY: check-memory-vias check-memory-vias-negative
check-memory-vias:
	@mkdir -p $(MEMORY_VIA_DIR)
	@test -f build/cde_lane/6_final.def || { echo "FAIL: build/cde_lane/6_final.def is missing"; exit 1; }
	$(call memory_vias,build/cde_lane/6_final.def,$(MEMORY_VIA_DIR)/lane.log) || { tail -5 $(MEMORY_VIA_DIR)/lane.log; exit 1; }
	grep "^PASS memory supply vias" $(MEMORY_VIA_DIR)/lane.log

# The lane's store memory moved up by one M4 pitch, off its vias, must fail.
check-memory-vias-negative:
	@mkdir -p $(MEMORY_VIA_DIR)
	@test -f build/cde_lane/6_final.def || { echo "FAIL: build/cde_lane/6_final.def is missing"; exit 1; }
	awk '/ u_store\.u_store\.u_macro fakeram7_64x256 / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 2) += 48; break } } 1' \
	  build/cde_lane/6_final.def > $(MEMORY_VIA_DIR)/moved.def
	! $(call memory_vias,$(MEMORY_VIA_DIR)/moved.def,$(MEMORY_VIA_DIR)/negative.log)
	grep "^FAIL memory supply vias: .* off the memories' supply pins" $(MEMORY_VIA_DIR)/negative.log

# DRC MARKERS ON THE MEMORY PINS
# The top's drc row is a tool row only while every marker of a rule that sign-off judges lies on a supply
# pin of a lane memory. Reads the top's last whole sign-off, so it runs after it.
DRC_MARKER_DIR = $(CHECKS_DIR)/drc_markers
DRC_MARKER_RUN ?= build/signoff/chub_cde
DRC_MARKER_GDS ?= build/chub_cde/6_final.gds
drc_markers = $(PYTHON_EXE) scripts/drc_markers.py --report $(DRC_MARKER_RUN)/report.json --markers $(1) \
  --gds $(DRC_MARKER_GDS) $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_64x256.lef) \
  > $(2) 2>&1

.PHONY: check-drc-markers-negative
check-drc-markers:
	@mkdir -p $(DRC_MARKER_DIR)
	$(call drc_markers,$(DRC_MARKER_RUN)/drc/violations.txt,$(DRC_MARKER_DIR)/top.log) || { tail -12 $(DRC_MARKER_DIR)/top.log; exit 1; }
	grep "^PASS drc markers" $(DRC_MARKER_DIR)/top.log

# The first judged marker moved 0.4 um up, between two of the memories' supply bars, must fail.
check-drc-markers-negative:
	@mkdir -p $(DRC_MARKER_DIR)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  print("\n".join(i["name"][5:] for i in r["checks"]["drc"]["items"] if i["name"].startswith("rule/") and i["status"] != "pass"))' \
	  $(DRC_MARKER_RUN)/report.json > $(DRC_MARKER_DIR)/judged.txt
	test -s $(DRC_MARKER_DIR)/judged.txt || { echo "FAIL: no judged rule to move a marker of"; exit 1; }
	awk 'NR == FNR { judged[$$1] = 1; next } !moved && ($$1 in judged) { $$3 += 0.4; $$5 += 0.4; moved = 1 } 1' \
	  $(DRC_MARKER_DIR)/judged.txt $(DRC_MARKER_RUN)/drc/violations.txt > $(DRC_MARKER_DIR)/moved.txt
	! $(call drc_markers,$(DRC_MARKER_DIR)/moved.txt,$(DRC_MARKER_DIR)/negative.log)
	grep "^FAIL drc markers: 1 of .* judged markers lie off" $(DRC_MARKER_DIR)/negative.log

# CAPTURE WINDOW
# Setup at SS and hold at FF from the capture port to the capture memory, and the memory's clock lead, on
# the top's final netlist with the parasitics of its last whole sign-off.
CAPTURE_DIR = $(CHECKS_DIR)/capture
CAPTURE_SPEF_DIR ?= build/signoff/chub_cde/parasitics
CAPTURE_NETLIST ?= build/chub_cde/6_final.v
capture_window = CORNER=$(1) FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(CAPTURE_NETLIST) \
  TOP_SPEF=$(CAPTURE_SPEF_DIR)/$(1).spef LANE_LIB=build/cde_lane/views/cde_lane_$(1).lib $(3) \
  $(PNR) -no_init -no_splash -exit -threads 2 scripts/capture_window.tcl > $(2) 2>&1

.PHONY: check-capture-window-negative
check-capture-window:
	@mkdir -p $(CAPTURE_DIR)
	@failed=0; \
	for corner in SS FF; do \
	  $(call capture_window,$$corner,$(CAPTURE_DIR)/$$corner.log) || failed=1; \
	  grep -h -e '^CAPTURE' -e '^FAIL' $(CAPTURE_DIR)/$$corner.log || { echo "FAIL: $$corner ended without a result"; failed=1; }; \
	done; \
	exit $$failed

# The capture inputs given 100 ps more outside must miss setup at SS.
check-capture-window-negative:
	@mkdir -p $(CAPTURE_DIR)
	sed 's/-max 615 $$capture_inputs/-max 715 $$capture_inputs/' constraints/chub_cde_func.sdc > $(CAPTURE_DIR)/late.sdc
	! cmp -s constraints/chub_cde_func.sdc $(CAPTURE_DIR)/late.sdc
	! $(call capture_window,SS,$(CAPTURE_DIR)/negative.log,SDC=$(CAPTURE_DIR)/late.sdc)
	grep "^CAPTURE FAIL SS setup -" $(CAPTURE_DIR)/negative.log

# TOP CELL DROP
# Stands in for the top's ir check, which places each lane's whole current at one row of the lane's own
# supply pins (the top's ir rows in signoff/pending): every instance of the top's own must stay within
# its 2% on both rails, from the voltages of the top's last whole sign-off.
DROP_RUN ?= build/signoff/chub_cde/ir
DROP_DIR = $(CHECKS_DIR)/drop
top_cell_drop = python3 scripts/top_cell_drop.py --run $(1) --supply 0.7 --limit 2 --block u_lane > $(2) 2>&1

.PHONY: check-top-cell-drop check-top-cell-drop-negative
check-top-cell-drop:
	@mkdir -p $(DROP_DIR)
	$(call top_cell_drop,$(DROP_RUN),$(DROP_DIR)/top.log) || { tail -5 $(DROP_DIR)/top.log; exit 1; }
	grep -h "^VDD\|^VSS\|^PASS" $(DROP_DIR)/top.log

# The first instance of the VDD list at 0.6 V must fail.
check-top-cell-drop-negative:
	@mkdir -p $(DROP_DIR)/low
	cp $(DROP_RUN)/VSS.voltage.csv $(DROP_DIR)/low/
	awk -F, 'BEGIN { OFS = "," } NR == 2 { $$6 = 0.6 } 1' $(DROP_RUN)/VDD.voltage.csv > $(DROP_DIR)/low/VDD.voltage.csv
	! $(call top_cell_drop,$(DROP_DIR)/low,$(DROP_DIR)/negative.log)
	grep "^FAIL top cell drop: VDD over" $(DROP_DIR)/negative.log

# OTHER REVISIONS
# The checks on each top other than the base's, whose lanes are the base's, on its final files and its own
# sign-off, in a folder of its own: the final revision's (checks-final). REVISION names the build folder,
# the sign-off run and the configuration.
REVISION ?= chub_cde_final
REVISION_TOP = build/$(REVISION)
REVISION_CHECKS = $(CHECKS_DIR)/revision_$(REVISION)
REVISION_BENCH ?= tests/checks/four_state_tb.sv

.PHONY: checks-final checks-revision
checks-final:
	@status=0; \
	$(MAKE) --no-print-directory checks-revision REVISION=chub_cde_final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	exit $$status

# The final revision's placed top against the utilization after the drop, with its cells all in.
.PHONY: check-floorplan-final check-floorplan-final-negative
check-floorplan-final: build/chub_cde_final/3_place.def
	@mkdir -p $(CHECKS_DIR)/floorplan_final
	LEVEL=chub_cde REVISION=final DEF=$< FINAL_EXTRA_CELLS=0 FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_final/check.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|^check_floorplan" $(CHECKS_DIR)/floorplan_final/check.log; exit $$status

# With 12,000 more cells of the mean size reserved, the same top must fail the limit.
check-negative: check-floorplan-final-negative
check-floorplan-final-negative: build/chub_cde_final/3_place.def
	@mkdir -p $(CHECKS_DIR)/floorplan_final
	! LEVEL=chub_cde REVISION=final DEF=$< FINAL_EXTRA_CELLS=12000 FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_final/negative.log 2>&1
	grep "^FAIL  final_utilization" $(CHECKS_DIR)/floorplan_final/negative.log

checks-revision:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-shift-chub_cde SCAN_NETLIST_chub_cde=$(REVISION_TOP)/6_final.v \
	  SCAN_NETLIST_cde_lane=$(FINAL_cde_lane) SCAN_DIR=$(REVISION_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory check-scan-ports SCAN_PORTS_NETLIST_chub_cde=$(REVISION_TOP)/6_final.v \
	  SCAN_PORTS_DIR=$(REVISION_CHECKS)/scan_ports || status=1; \
	$(MAKE) --no-print-directory check-slvt-final FINAL_chub_cde=$(REVISION_TOP)/6_final.v \
	  CHECKS_DIR=$(REVISION_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-four-state-final FOUR_STATE_NETLIST_chub_cde=$(REVISION_TOP)/6_final.v \
	  FOUR_STATE_BENCH=$(REVISION_BENCH) CHECKS_DIR=$(REVISION_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_NETLIST=$(REVISION_TOP)/6_final.v \
	  FLAT_TOP_SPEF=$(REVISION_TOP)/6_final.spef FLAT_DIR=$(REVISION_CHECKS)/flat || status=1; \
	$(MAKE) --no-print-directory check-capture-window CAPTURE_NETLIST=$(REVISION_TOP)/6_final.v \
	  CAPTURE_SPEF_DIR=build/signoff/$(REVISION)/parasitics CAPTURE_DIR=$(REVISION_CHECKS)/capture \
	  || status=1; \
	$(MAKE) --no-print-directory check-drc-markers DRC_MARKER_RUN=build/signoff/$(REVISION) \
	  DRC_MARKER_GDS=$(REVISION_TOP)/6_final.gds DRC_MARKER_DIR=$(REVISION_CHECKS)/drc_markers \
	  || status=1; \
	$(MAKE) --no-print-directory check-top-cell-drop DROP_RUN=build/signoff/$(REVISION)/ir \
	  CHECKS_DIR=$(REVISION_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-landing-drop LANDING_DEF=$(REVISION_TOP)/6_final.def \
	  LANDING_RUN=build/signoff/$(REVISION) LANDING_CONFIG=signoff/$(REVISION).toml \
	  CHECKS_DIR=$(REVISION_CHECKS) || status=1; \
	exit $$status

