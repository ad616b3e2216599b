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
