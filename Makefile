SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

LEVELS := cde_lane chub_cde
SIGNOFF ?= signoff
PNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow

include $(sort $(wildcard tools/*.mk))

# STAGES
.PHONY: synth floorplan place cts route final views
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
views: abstract-cde_lane

# EARLY SIGN-OFF
# The lane is judged on its placed layout, the top on its synthesized netlist until CI places it.
EARLY_cde_lane = build/cde_lane/3_place.def
EARLY_chub_cde = build/chub_cde/synth/chub_cde.v
EARLY_FROM_cde_lane = build/cde_lane/3_place.odb
EARLY_FROM_chub_cde = build/chub_cde/synth/chub_cde.v

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval early-$(level): $(EARLY_FROM_$(level))))
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) > build/$*/early.log 2>&1; \
	  status=$$?; tail -4 build/$*/early.log; exit $$status

# DESIGN AND BENCH
.PHONY: check-design $(addprefix check-design-,$(LEVELS))
check-design: $(addprefix check-design-,$(LEVELS))
$(addprefix check-design-,$(LEVELS)): check-design-%:
	mkdir -p build/signoff_ci
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff_ci/$* \
	  > build/signoff_ci/$*.log 2>&1; status=$$?; tail -6 build/signoff_ci/$*.log; exit $$status

# MODEL
.PHONY: model-tests
model-tests:
	python3 -m pytest -q model/tests

# CI
# The lane goes through global placement with its checks, and its placed netlist is proved equal to the RTL.
.PHONY: ci
ci:
	$(MAKE) check-design
	$(MAKE) model-tests
	$(MAKE) place-cde_lane
	$(MAKE) eqcheck-place-cde_lane
	$(MAKE) early
	$(MAKE) check-floorplan

# SIGN-OFF
# Every level is rebuilt to its final layout and the whole sign-off runs, one level at a time.
.PHONY: signoff
signoff:
	$(MAKE) final-cde_lane views
	$(SIGNOFF) run signoff/cde_lane.toml
	$(MAKE) final-chub_cde
	$(SIGNOFF) run signoff/chub_cde.toml

.PHONY: clean
clean:
	rm -rf build/*
