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
# (runs/lane_drop_copies.rst). u_lane2 and u_lane3 land as u_lane0 and u_lane1.
LANE_SOURCE_COPIES = VDD=u_lane0 VSS=u_lane1
lane_sources_from = python3 scripts/lane_sources.py --grid $(GRID_DIR)/pdn.tsv --source $(GRID_PDN_DEF)
lane_sources = $(lane_sources_from) $(addprefix --copy ,$(LANE_SOURCE_COPIES))

lane-sources:
	@$(call supply_grid,$(GRID_PDN_DEF),$(GRID_DIR)/pdn.tsv)
	$(lane_sources) --config signoff/cde_lane.toml
	$(SIGNOFF) validate signoff/cde_lane.toml

check-lane-sources:
	@$(call supply_grid,$(GRID_PDN_DEF),$(GRID_DIR)/pdn.tsv)
	$(lane_sources) --config signoff/cde_lane.toml --check

# A copy with its block written and one landing moved 0.1 um must fail, and so
# must a block written with each rail fed from the other of u_lane0 and
# u_lane1, which are mirrored, on its landings and not only on its comments.
lane_sources_other = $(foreach copy,$(LANE_SOURCE_COPIES),--copy \
  $(firstword $(subst =, ,$(copy)))=$(if $(filter %=u_lane1,$(copy)),u_lane0,u_lane1))

check-lane-sources-negative:
	@$(call supply_grid,$(GRID_PDN_DEF),$(GRID_DIR)/pdn.tsv)
	cp signoff/cde_lane.toml $(GRID_DIR)/written.toml
	$(lane_sources) --config $(GRID_DIR)/written.toml > $(GRID_DIR)/written.log
	awk 'BEGIN { FS = OFS = ", " } !moved && /^  \["M5", / { $$3 = ($$3 + 0.1) "],"; moved = 1 } 1' \
	  $(GRID_DIR)/written.toml > $(GRID_DIR)/moved.toml
	test $$(diff $(GRID_DIR)/written.toml $(GRID_DIR)/moved.toml | grep -c '^>') -eq 1
	! $(lane_sources) --config $(GRID_DIR)/moved.toml --check > $(GRID_DIR)/negative.log
	grep "^FAIL lane sources: the block in .* differs" $(GRID_DIR)/negative.log
	cp signoff/cde_lane.toml $(GRID_DIR)/other.toml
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
