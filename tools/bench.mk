# TOP-LEVEL BENCH
# Every run listed under "bench" in design.json, on the RTL, in four states with poppy. Sign-off runs the same
# list in two states. BENCH_EXTRA adds plusargs to every run, for example +seed=7 or +case=p1, and
# BENCH_DESIGN=build/final/design.json runs the final revision's list on its patched copy.
BENCH_OUT := build/bench/runs
BENCH_MODELS := $(sort $(wildcard sim/models/*.sv sim/cells/*.sv))
BENCH_EXTRA ?=
BENCH_DESIGN ?= design.json
BENCH_CACHE ?= build/bench/cache

bench_field = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')
BENCH_SOURCES = $(call bench_field," ".join(d["files"] + d["bench"]["files"]))
BENCH_TOP = $(call bench_field,d["bench"]["top"])
BENCH_PERIOD = $(call bench_field,d["clocks"][0]["period_ns"])
BENCH_INCLUDES = $(call bench_field," ".join("-I " + f for f in d["inc"] + d["bench"]["inc"]))

.PHONY: bench
bench:
	@mkdir -p $(BENCH_OUT)
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(BENCH_OUT)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  poppy sim --threads 2 --build-threads 2 --cache $(BENCH_CACHE) --seed 1 --top $(BENCH_TOP) \
	    $(BENCH_INCLUDES) $(BENCH_MODELS) $(BENCH_SOURCES) $$plusargs $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_OUT)/$$name.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name: $$last"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_OUT)/runs.txt; \
	exit $$failed

# READ-DATA MUTANTS
# Hand mutants of the read-data fix of release 1.2, each made in a copy of the register file of both
# revisions. The reset_access run, which writes every register class before its first read, must end in
# BENCH FAIL on each. A run that ends without a verdict does not count as a catch.
RDATA_MUTANT_DIR = build/bench/rdata_mutants
RDATA_MUTANTS = inverted dropped never trial local
RDATA_MUTANT_inverted = s/ \&\& access_we) begin/ \&\& !access_we) begin/
RDATA_MUTANT_dropped = s/ \&\& access_we) begin/) begin/
RDATA_MUTANT_never = s/ \&\& access_we) begin/ \&\& access_we \&\& !access_live) begin/
RDATA_MUTANT_trial = s/ \&\& access_we) begin/ \&\& is_trial) begin/
RDATA_MUTANT_local = s/ \&\& access_we) begin/ \&\& access_we \&\& local_done) begin/
RDATA_RUN_base = +test=reset_access
RDATA_RUN_final = +test=reset_access +then=peak_resets
RDATA_DESIGN_base = design.json
RDATA_DESIGN_final = build/final/design.json
RDATA_SOURCE_base = rtl/cde_regs_file.sv
RDATA_SOURCE_final = build/final/src/rtl/cde_regs_file.sv

design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(2))' $(1))

# One mutant: revision, mutant.
define rdata_mutant
	@mkdir -p $(RDATA_MUTANT_DIR)/$(1)_$(2)
	sed -e '$(RDATA_MUTANT_$(2))' $(RDATA_SOURCE_$(1)) > $(RDATA_MUTANT_DIR)/$(1)_$(2)/cde_regs_file.sv
	test $$(diff $(RDATA_SOURCE_$(1)) $(RDATA_MUTANT_DIR)/$(1)_$(2)/cde_regs_file.sv | grep -c '^>') -eq 1
	@if poppy sim --threads 2 --build-threads 2 --cache $(BENCH_CACHE) --seed 1 \
	  --top $(call design_field,$(RDATA_DESIGN_$(1)),d["bench"]["top"]) $(BENCH_MODELS) \
	  $(subst $(RDATA_SOURCE_$(1)),$(RDATA_MUTANT_DIR)/$(1)_$(2)/cde_regs_file.sv,\
	  $(call design_field,$(RDATA_DESIGN_$(1))," ".join(d["files"] + d["bench"]["files"]))) \
	  $(call design_field,$(RDATA_DESIGN_$(1))," ".join("-I " + f for f in d["inc"] + d["bench"]["inc"])) \
	  $(RDATA_RUN_$(1)) +period_ns=$(call design_field,$(RDATA_DESIGN_$(1)),d["clocks"][0]["period_ns"]) \
	  > $(RDATA_MUTANT_DIR)/$(1)_$(2)/run.log 2>&1; then \
	  echo "FAIL  $(1) $(2): the bench passes"; exit 1; fi
	@grep -q "^BENCH FAIL" $(RDATA_MUTANT_DIR)/$(1)_$(2)/run.log \
	  || { echo "FAIL  $(1) $(2): the run ended without a verdict"; tail -5 $(RDATA_MUTANT_DIR)/$(1)_$(2)/run.log; exit 1; }
	@echo "caught  $(1) $(2): $$(grep -m 1 '^MISMATCH' $(RDATA_MUTANT_DIR)/$(1)_$(2)/run.log)"

endef

.PHONY: bench-rdata-mutants
bench-rdata-mutants: final-source
	$(foreach revision,base final,$(foreach mutant,$(RDATA_MUTANTS),$(call rdata_mutant,$(revision),$(mutant))))

# The fix's condition restated with access_live twice changes nothing, so the target must report it.
RDATA_MUTANT_restated = s/ \&\& access_we) begin/ \&\& access_we \&\& access_live) begin/

.PHONY: bench-rdata-mutants-negative
bench-rdata-mutants-negative: final-source
	@mkdir -p $(RDATA_MUTANT_DIR)
	! $(MAKE) --no-print-directory bench-rdata-mutants RDATA_MUTANTS=restated > $(RDATA_MUTANT_DIR)/negative.log 2>&1
	grep "^FAIL  base restated: the bench passes" $(RDATA_MUTANT_DIR)/negative.log
