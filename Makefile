SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

LEVELS := cde_lane chub_cde
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record renews the levels' rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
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
views: views-cde_lane views-chub_cde

# EARLY SIGN-OFF
# The lane is judged on its placed layout, the top on its synthesized netlist until CI places it.
EARLY_cde_lane = build/cde_lane/3_place.def
EARLY_chub_cde = build/chub_cde/synth/chub_cde.v
EARLY_FROM_cde_lane = build/cde_lane/3_place.odb
EARLY_FROM_chub_cde = build/chub_cde/synth/chub_cde.v
EARLY_FLAGS_chub_cde = -D lane_views=build/cde_lane/abstract

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval early-$(level): $(EARLY_FROM_$(level))))
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(EARLY_FLAGS_$*) --early $(EARLY_$*) > build/$*/early.log 2>&1; \
	  status=$$?; tail -4 build/$*/early.log; exit $$status

# DESIGN AND BENCH
# The lane is tested where it stands, by the top's bench. The top's coverage and mutants take in
# every module, the lane's included, so CI measures both once, at the top, to stay within its time.
CHECKS_cde_lane = lock,design,bench
CHECKS_chub_cde = lock,design,bench,coverage,mutants

.PHONY: check-design $(addprefix check-design-,$(LEVELS))
check-design: $(addprefix check-design-,$(LEVELS))
$(addprefix check-design-,$(LEVELS)): check-design-%:
	mkdir -p build/signoff_ci
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CHECKS_$*) --out build/signoff_ci/$* \
	  > build/signoff_ci/$*.log 2>&1; status=$$?; tail -6 build/signoff_ci/$*.log; exit $$status

# MODEL
.PHONY: model-tests
model-tests:
	python3 -m pytest -q model/tests

# CI
# The lane goes through global placement with its checks, and its placed netlist is proved equal to the RTL.
# The placed lane's views are made next, since the top's synthesis is timed against them. The top is then
# synthesized and placed against them once, for the floorplan check, the scan port clocks and the early run.
.PHONY: ci
ci:
	$(MAKE) check-design
	$(MAKE) model-tests
	$(MAKE) place-cde_lane
	$(MAKE) equivalence-place-cde_lane
	$(MAKE) abstract-cde_lane
	$(MAKE) check-floorplan
	$(MAKE) check-scan-ports-placed check-scan-ports-negative
	$(MAKE) early

# SIGN-OFF
# Both revisions are built to their final layouts and every whole sign-off runs, one at a time: the lane,
# the base's top, then the final revision's top, an ECO on the base's placed top. The lane's sign-off
# feeds its grid at the top's via landings, so the base's top is built first and the landings in the
# lane's configuration are checked against its grid. The project's own checks on every top, the frozen
# floorplan check, the equivalence proofs and the hand-off folders follow, and every part runs even where
# an earlier one failed. Sign-off takes power over the scan; the bring-up energy runs take it over the
# whole workload on the same layouts. Release 1.2's metal-only ECO tops are built from that release's own
# commit.
.PHONY: signoff
signoff:
	$(MAKE) final-cde_lane views-cde_lane
	status=0; \
	$(MAKE) final-chub_cde views-chub_cde || status=1; \
	$(MAKE) check-lane-sources || status=1; \
	$(SIGNOFF) run signoff/cde_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/chub_cde.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) final-source || status=1; \
	$(MAKE) final-final views-final || status=1; \
	$(SIGNOFF) run signoff/chub_cde_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) bringup-energy || status=1; \
	$(MAKE) checks checks-final check-frozen-floorplan || status=1; \
	$(MAKE) equivalence-synth-cde_lane equivalence-synth-chub_cde equivalence-synth-chub_cde_final || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# BRING-UP ENERGY
# Sign-off takes power and drop over the scan. The same layouts' power and drop over the whole workload run,
# trial loading included, come from runs of their own. A top counts each lane with the power of a lane run
# only when that run is whole (a run of some checks counts the lanes at nothing), so the lane's bring-up
# run is a whole sign-off, recorded in runs/signoff.csv as its own level, and the tops' runs, of power and
# drop alone, follow it side by side.
BRINGUP_CHECKS = power,ir
.PHONY: bringup-energy
bringup-energy:
	mkdir -p build/signoff_bringup
	status=0; \
	$(SIGNOFF) run signoff/cde_lane_bringup.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff_bringup/cde_lane.log 2>&1 || status=1; \
	tail -1 build/signoff_bringup/cde_lane.log; \
	test -f build/signoff/cde_lane_bringup/report.json || exit 1; \
	for level in chub_cde chub_cde_final; do \
	  $(SIGNOFF) run signoff/$${level}_bringup.toml -j $(SIGNOFF_JOBS) --only $(BRINGUP_CHECKS) \
	    > build/signoff_bringup/$$level.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 3 build/signoff_bringup/chub_cde.log build/signoff_bringup/chub_cde_final.log; \
	exit $$status

# REVISION SOURCES
# The final revision's RTL, bench and cases are the base's with the peaking patches of eco/ applied, in a
# copy, so that the base's own files stay as they are. The copy's design file names the copy's files.
FINAL_DIR = build/final
SOURCE_FILES = $(sort $(shell git ls-files rtl tb tests sim design.json designs 2>/dev/null))
PEAKING_PATCHES = $(sort $(wildcard eco/peaking_*.patch))

.PHONY: final-source
final-source: $(FINAL_DIR)/design.json

$(FINAL_DIR)/design.json: $(SOURCE_FILES) $(PEAKING_PATCHES)
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	cp -r rtl tb tests sim designs design.json $(@D)/src/
	for patch in $(PEAKING_PATCHES); do \
	  patch -d $(@D)/src -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; \
	  d["inc"] = [p + f for f in d["inc"]]; d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(@D)/src/design.json $(@D)/src $@

# HAND-OFF
# Each revision's views for chip integration in one folder: GDS with the lanes inside, LEF, Liberty at
# SS, TT and FF, the final netlist, the extracted parasitics and the constraints of each mode.
HANDOFF_DIR = build/handoff

# One folder: its name, the top's build folder.
define handoff_copy
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/
	cp $(2)/views/chub_cde.lef $(2)/views/chub_cde_*.lib $(HANDOFF_DIR)/$(1)/
	cp constraints/chub_cde_func.sdc constraints/chub_cde_shift.sdc $(HANDOFF_DIR)/$(1)/
	cd $(HANDOFF_DIR)/$(1) && mv 6_final.gds chub_cde.gds && mv 6_final.v chub_cde.v && mv 6_final.spef chub_cde.spef
endef

.PHONY: handoff handoff-base handoff-final
handoff: handoff-base handoff-final

handoff-base: final-chub_cde views-chub_cde
	$(call handoff_copy,base,build/chub_cde)

handoff-final: final-final views-final
	$(call handoff_copy,final,build/chub_cde_final)

# FROZEN FLOORPLAN
# The final revision keeps the base's outline, pins and the places of its memories and lanes, and the
# base keeps release 1.3's, whose frame (flow/chub_cde/frame_1_3.def, written by scripts/frozen_frame.py
# from that release's floorplan and supply grid stages) holds what the comparison reads.
FROZEN_BLOCKS = --block cde_lane --block fakeram_256x128 --block fakeregfile_128x64 --block fakeregfile_64x64
FROZEN_FRAME = flow/chub_cde/frame_1_3.def

.PHONY: check-frozen-floorplan check-frozen-floorplan-negative
check-frozen-floorplan:
	python3 scripts/frozen_floorplan.py --base build/chub_cde/6_final.def --final build/chub_cde_final/6_final.def \
	  $(FROZEN_BLOCKS)
	python3 scripts/frozen_floorplan.py --base $(FROZEN_FRAME) --final build/chub_cde/6_final.def $(FROZEN_BLOCKS)

# Lane 1, and then one spare cell, moved east by one site must fail.
check-frozen-floorplan-negative:
	mkdir -p build/checks/frozen
	awk '/ u_lane1 cde_lane / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } 1' \
	  build/chub_cde_final/6_final.def > build/checks/frozen/moved.def
	! python3 scripts/frozen_floorplan.py --base build/chub_cde/6_final.def --final build/checks/frozen/moved.def \
	  $(FROZEN_BLOCKS) > build/checks/frozen/negative.log
	grep "^differs: u_lane1 (cde_lane) at (111.51" build/checks/frozen/negative.log
	awk '/^ *- spare_3_0 / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } 1' \
	  build/chub_cde_final/6_final.def > build/checks/frozen/spare.def
	! python3 scripts/frozen_floorplan.py --base build/chub_cde/6_final.def --final build/checks/frozen/spare.def \
	  $(FROZEN_BLOCKS) > build/checks/frozen/spare.log
	grep "^differs: spare_3_0 " build/checks/frozen/spare.log
	! python3 scripts/frozen_floorplan.py --base $(FROZEN_FRAME) --final build/checks/frozen/moved.def \
	  $(FROZEN_BLOCKS) > build/checks/frozen/frame.log
	grep "^differs: u_lane1 (cde_lane) at (111.51" build/checks/frozen/frame.log

# SPARE MAPS
# Where each level's spare islands stand, from its placed layout, for doc/img.
SPARE_MACROS_cde_lane = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SPARE_MACROS_chub_cde = $(foreach memory,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,\
  $(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) build/cde_lane/views/cde_lane.lef
SPARE_WIDTH_cde_lane = 400
SPARE_WIDTH_chub_cde = 800

.PHONY: spare-maps
spare-maps: build/cde_lane/3_place.def build/chub_cde/3_place.def
	for level in cde_lane chub_cde; do \
	  macros="$(SPARE_MACROS_cde_lane)"; width=$(SPARE_WIDTH_cde_lane); \
	  if [ $$level = chub_cde ]; then macros="$(SPARE_MACROS_chub_cde)"; width=$(SPARE_WIDTH_chub_cde); fi; \
	  python3 scripts/spare_map.py --def build/$$level/3_place.def --macros "$$macros" --width $$width \
	    --out build/$$level/spares.svg || exit 1; \
	  convert build/$$level/spares.svg doc/img/$${level}_spares.png || exit 1; \
	done

# DROP MAP
# The static drop of the top's last whole sign-off, both rails side by side, for doc/img.
.PHONY: drop-map
drop-map:
	python3 scripts/drop_map.py --rail VDD=build/signoff/chub_cde/ir/VDD.voltage.csv=0.7 \
	  --rail VSS=build/signoff/chub_cde/ir/VSS.voltage.csv=0 --supply 0.7 --width 344.682 --height 214.92 \
	  --output doc/img/chub_cde_drop.png

# FINAL REVISION SIGN-OFF
# The final revision is built as an ECO on the base's placed top and judged by its own configuration, which
# needs the lane's whole run and the base's final layout in place.
.PHONY: signoff-final
signoff-final:
	$(MAKE) final-source
	status=0; \
	$(MAKE) final-final views-final || status=1; \
	$(SIGNOFF) run signoff/chub_cde_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-frozen-floorplan || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf build/*
