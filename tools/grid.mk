# SUPPLY GRID
# The top's supply grid is read from a DEF with the lane's hand-off LEF, and
# the lane's landings and the drop at them are taken from it.
OPENROAD ?= openroad
GRID_DIR = $(CHECKS_DIR)/grid
GRID_LANE_LEF = build/cde_lane/views/cde_lane.lef
GRID_PDN_DEF = build/chub_cde/2_pdn.def
supply_grid = test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }; \
  test -f $(GRID_LANE_LEF) || { echo "FAIL: $(GRID_LANE_LEF) is missing"; exit 1; }; \
  mkdir -p $(GRID_DIR); \
  LEVEL=chub_cde FLOW_HOME=$(FLOW_HOME) BLOCK_LEFS=$(GRID_LANE_LEF) LANE=cde_lane DEF=$(1) OUT=$(2) $(3) \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/supply_grid.tcl > $(2:.tsv=.log) 2>&1 \
  || { tail -5 $(2:.tsv=.log); exit 1; }

.PHONY: lane-sources check-lane-sources check-lane-sources-negative
checks: check-lane-sources check-landing-drop
check-negative: check-lane-sources-negative check-landing-drop-negative

# LANE SOURCES
# The lane's drop is fed at the top's landings on its pins, written into the
# lane's sign-off configuration from the top's grid.
# Each rail takes the copy whose landings read the worst lane drop on it
# at the scan's power (runs/lane_drop_copies.rst). u_lane2 and u_lane3 land as u_lane0 and u_lane1.
LANE_SOURCE_COPIES = VDD=u_lane0 VSS=u_lane1
# The block sits in the lane's shared configuration, which the scan and bring-up runs include.
LANE_SOURCE_CONFIG = signoff/parts/cde_lane.toml
lane_sources_from = python3 scripts/lane_sources.py --grid $(GRID_DIR)/pdn.tsv --source $(GRID_PDN_DEF)
lane_sources = $(lane_sources_from) $(addprefix --copy ,$(LANE_SOURCE_COPIES))

lane-sources:
	@$(call supply_grid,$(GRID_PDN_DEF),$(GRID_DIR)/pdn.tsv)
	$(lane_sources) --config $(LANE_SOURCE_CONFIG)
	$(SIGNOFF) validate signoff/cde_lane.toml

check-lane-sources:
	@$(call supply_grid,$(GRID_PDN_DEF),$(GRID_DIR)/pdn.tsv)
	$(lane_sources) --config $(LANE_SOURCE_CONFIG) --check

# A copy with its block written and one landing moved 0.1 um must fail, and so
# must a block written with each rail fed from the other of u_lane0 and
# u_lane1, which are mirrored, on its landings and not only on its comments.
lane_sources_other = $(foreach copy,$(LANE_SOURCE_COPIES),--copy \
  $(firstword $(subst =, ,$(copy)))=$(if $(filter %=u_lane1,$(copy)),u_lane0,u_lane1))

check-lane-sources-negative:
	@$(call supply_grid,$(GRID_PDN_DEF),$(GRID_DIR)/pdn.tsv)
	cp $(LANE_SOURCE_CONFIG) $(GRID_DIR)/written.toml
	$(lane_sources) --config $(GRID_DIR)/written.toml > $(GRID_DIR)/written.log
	awk 'BEGIN { FS = OFS = ", " } !moved && /^  \["M5", / { $$3 = ($$3 + 0.1) "],"; moved = 1 } 1' \
	  $(GRID_DIR)/written.toml > $(GRID_DIR)/moved.toml
	test $$(diff $(GRID_DIR)/written.toml $(GRID_DIR)/moved.toml | grep -c '^>') -eq 1
	! $(lane_sources) --config $(GRID_DIR)/moved.toml --check > $(GRID_DIR)/negative.log
	grep "^FAIL lane sources: the block in .* differs" $(GRID_DIR)/negative.log
	cp $(LANE_SOURCE_CONFIG) $(GRID_DIR)/other.toml
	$(lane_sources_from) $(lane_sources_other) --config $(GRID_DIR)/other.toml > $(GRID_DIR)/other.log
	grep '^  \["M5", ' $(GRID_DIR)/written.toml > $(GRID_DIR)/written.points
	grep '^  \["M5", ' $(GRID_DIR)/other.toml > $(GRID_DIR)/other.points
	! cmp -s $(GRID_DIR)/written.points $(GRID_DIR)/other.points
	! $(lane_sources) --config $(GRID_DIR)/other.toml --check > $(GRID_DIR)/negative_other.log
	grep "^FAIL lane sources: the block in .* differs" $(GRID_DIR)/negative_other.log

# LANDING DROP
# Stands in for the drop at the lanes' landings, which sign-off at the top
# reads only with each lane's current on one row of its pins. Reads the top's
# final DEF and its last whole sign-off, with the lane's own run for the
# lane's power. The supply is the typical corner's, at which sign-off takes
# power and drop.
LANDING_DEF ?= build/chub_cde/6_final.def
LANDING_RUN ?= build/signoff/chub_cde
LANDING_LANE_RUN ?= build/signoff/cde_lane
LANDING_CONFIG ?= signoff/chub_cde.toml
LANDING_SUPPLY = 0.7
LANDING_LIMIT = 2
# NumPy's threads are held to two, since its dot products would take every core.
landing_drop = OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2 python3 scripts/landing_drop.py --grid $(1) \
  --run $(LANDING_RUN) --lane-run $(LANDING_LANE_RUN) --config $(LANDING_CONFIG) \
  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --supply $(LANDING_SUPPLY) --limit $(LANDING_LIMIT) $(2)

.PHONY: check-landing-drop check-landing-drop-negative landing-drop-comparison
check-landing-drop:
	@$(call supply_grid,$(LANDING_DEF),$(GRID_DIR)/final.tsv,INSTANCES=1)
	$(call landing_drop,$(GRID_DIR)/final.tsv) | tee $(GRID_DIR)/landing_drop.txt

# Each lane at 50 times its own power must fail.
check-landing-drop-negative:
	@$(call supply_grid,$(LANDING_DEF),$(GRID_DIR)/final.tsv,INSTANCES=1)
	! $(call landing_drop,$(GRID_DIR)/final.tsv,--lane-scale 50) > $(GRID_DIR)/negative_drop.txt
	grep "^FAIL landing drop: .* over $(LANDING_LIMIT)% at the landings" $(GRID_DIR)/negative_drop.txt

# Each lane fed on the row where sign-off feeds it, beside sign-off's own figures.
landing-drop-comparison:
	@$(call supply_grid,$(LANDING_DEF),$(GRID_DIR)/final.tsv,INSTANCES=1)
	$(call landing_drop,$(GRID_DIR)/final.tsv,--signoff-point) | tee $(GRID_DIR)/comparison.txt

# GRID ESTIMATE
# The top's grid at the PDN stage with only its lanes and memories drawing current, at the power of a
# top run and the lane's whole run, so that a grid can be judged before placement. The layer
# resistances are sign-off's for ASAP7 (ohms a square, ohms a cut); the kit's LEF gives none.
GRID_ESTIMATE_DEF ?= build/chub_cde/2_pdn.def
GRID_ESTIMATE_RUN ?= build/signoff/chub_cde
GRID_ESTIMATE_LANE_RUN ?= build/signoff/cde_lane
GRID_ESTIMATE_DIR = $(GRID_DIR)/estimate
GRID_RESISTANCE = M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 \
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401

.PHONY: grid-estimate
grid-estimate:
	mkdir -p $(GRID_ESTIMATE_DIR)
	python3 scripts/grid_powers.py --instances $(GRID_ESTIMATE_RUN)/power/instances.tsv \
	  --limits signoff/chub_cde.limits.toml --lane-report $(GRID_ESTIMATE_LANE_RUN)/report.json \
	  > $(GRID_ESTIMATE_DIR)/powers.txt
	LEVEL=chub_cde FLOW_HOME=$(FLOW_HOME) THREADS=$(LAYOUT_THREADS) DEF=$(GRID_ESTIMATE_DEF) \
	  POWERS=$(GRID_ESTIMATE_DIR)/powers.txt SUPPLY=0.7 OUT=$(GRID_ESTIMATE_DIR) RES="$(GRID_RESISTANCE)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(LAYOUT_THREADS) scripts/grid_estimate.tcl \
	  > $(GRID_ESTIMATE_DIR)/estimate.log 2>&1 || { tail -5 $(GRID_ESTIMATE_DIR)/estimate.log; exit 1; }
	python3 scripts/drop_worst.py --supply 0.7 --rail VDD=$(GRID_ESTIMATE_DIR)/VDD.voltage.csv=0.7 \
	  --rail VSS=$(GRID_ESTIMATE_DIR)/VSS.voltage.csv=0 | tee $(GRID_ESTIMATE_DIR)/worst.txt
