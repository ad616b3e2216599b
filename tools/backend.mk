# BACK END
# Clock tree, routing, ECO and final stages in the place-and-route tool, the
# GDS merge in KLayout's Python module.
PYTHON_EXE ?= /opt/eda/bin/python3
BACKEND_RUN_FLAGS = -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# Options of the router that OpenROAD does not have, passed to the layout
# scripts through the environment; none by default.
ROUTER_OPTIONS ?=

# One stage of one level: level, stage script, log name, extra environment.
backend_run = mkdir -p build/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=build/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) THREADS=$(LAYOUT_THREADS) \
  FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) ROUTER_OPTIONS="$(ROUTER_OPTIONS)" $(4) \
  $(PNR) $(BACKEND_RUN_FLAGS) $(2) > build/$(1)/logs/$(3).log 2>&1 \
  || { tail -40 build/$(1)/logs/$(3).log; exit 1; }

BACKEND_COMMON = flow/config.tcl flow/setup.tcl flow/checks.tcl flow/corners.tcl

define backend_level
build/$(1)/4_cts.odb: build/$(1)/3_place.odb flow/cts.tcl flow/$(1)/cts.tcl $(wildcard flow/$(1)/clock_balance.tcl) \
    $(BACKEND_COMMON)
	$$(call backend_run,$(1),flow/cts.tcl,4_cts)

build/$(1)/5_route.odb: build/$(1)/4_cts.odb flow/route.tcl flow/routed_setup.tcl flow/extract.tcl flow/$(1)/cts.tcl \
    flow/$(1)/route.tcl $(wildcard flow/$(1)/route_blockages.tcl) $(BACKEND_COMMON)
	$$(call backend_run,$(1),flow/route.tcl,5_route)

build/$(1)/5_eco.odb: build/$(1)/5_route.odb flow/eco.tcl flow/routed_setup.tcl flow/extract.tcl flow/report_endpoints.tcl flow/$(1)/cts.tcl \
    flow/$(1)/route.tcl $(BACKEND_COMMON)
	$$(call backend_run,$(1),flow/eco.tcl,5_eco)

build/$(1)/6_final.odb: build/$(1)/5_eco.odb flow/final.tcl flow/extract.tcl flow/merge_gds.py
	$$(call backend_run,$(1),flow/final.tcl,6_final,$$(FINAL_ENV_$(1)))

build/$(1)/6_final.def build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb ;

build/$(1)/6_final.png: build/$(1)/6_final.def flow/picture.tcl
	LEVEL=$(1) BUILD_DIR=build/$(1) STAGE=6_final FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $$(VIEWER) -no_init -no_splash -exit flow/picture.tcl > build/$(1)/logs/picture_final.log 2>&1 \
	  || { tail -20 build/$(1)/logs/picture_final.log; exit 1; }

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
eco-$(1): build/$(1)/5_eco.odb
final-$(1): build/$(1)/6_final.odb
endef

$(foreach level,$(LEVELS),$(eval $(call backend_level,$(level))))

# LANE HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own.
LANE_FINAL_VIEWS = build/cde_lane/views/cde_lane.lef \
  $(foreach corner,SS TT FF,build/cde_lane/views/cde_lane_$(corner).lib)

build/cde_lane/views/cde_lane.lef: build/cde_lane/6_final.odb flow/views.tcl
	$(call backend_run,cde_lane,flow/views.tcl,views_lef,VIEW=lef)

build/cde_lane/views/cde_lane_%.lib: build/cde_lane/6_final.odb flow/views.tcl
	$(call backend_run,cde_lane,flow/views.tcl,views_$*,VIEW=lib CORNER=$*)

.PHONY: views-cde_lane route-picture-cde_lane
views-cde_lane: $(LANE_FINAL_VIEWS)

# The document takes a smaller copy with fewer colours.
route-picture-cde_lane: build/cde_lane/6_final.png
	convert build/cde_lane/6_final.png -resize 800x -colors 64 doc/img/cde_lane_route.png

# TOP BACK END
# The top's stages read the routed lane's views from the clock tree on, and
# its GDS takes in the lane's.
build/chub_cde/4_cts.odb: flow/chub_cde/clock_balance.tcl $(LANE_FINAL_VIEWS)
build/chub_cde/5_route.odb build/chub_cde/5_eco.odb: $(LANE_FINAL_VIEWS)
build/chub_cde/6_final.odb: build/cde_lane/6_final.gds


# TOP HAND-OFF VIEWS
# The top's timing views take the lanes' routed views, one corner a session.
TOP_FINAL_VIEWS = build/chub_cde/views/chub_cde.lef \
  $(foreach corner,SS TT FF,build/chub_cde/views/chub_cde_$(corner).lib)
TOP_VIEW_BLOCKS = BLOCK_LEFS=build/cde_lane/views/cde_lane.lef BLOCK_LIBS=build/cde_lane/views/cde_lane_CORNER.lib

build/chub_cde/views/chub_cde.lef: build/chub_cde/6_final.odb flow/views.tcl
	$(call backend_run,chub_cde,flow/views.tcl,views_lef,VIEW=lef $(TOP_VIEW_BLOCKS))

build/chub_cde/views/chub_cde_%.lib: build/chub_cde/6_final.odb flow/views.tcl $(LANE_FINAL_VIEWS)
	$(call backend_run,chub_cde,flow/views.tcl,views_$*,VIEW=lib CORNER=$* $(TOP_VIEW_BLOCKS))

.PHONY: views-chub_cde route-picture-chub_cde
views-chub_cde: $(TOP_FINAL_VIEWS)

route-picture-chub_cde: build/chub_cde/6_final.png
	convert build/chub_cde/6_final.png -resize 800x -colors 64 doc/img/chub_cde_route.png
