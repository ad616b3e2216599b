# LAYOUT
# Layout stages run in the place-and-route tool, pictures in OpenROAD.
PNR ?= laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
VIEWER ?= openroad
LAYOUT_THREADS ?= 4

NETLIST_cde_lane ?= build/cde_lane/synth/cde_lane.v
SDC_cde_lane ?= constraints/cde_lane_func.sdc
NETLIST_chub_cde ?= build/chub_cde/synth/chub_cde.v
SDC_chub_cde ?= constraints/chub_cde_func.sdc

LAYOUT_SCRIPTS = flow/config.tcl flow/setup.tcl flow/checks.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/spares.tcl
LANE_VIEWS = build/cde_lane/abstract/cde_lane.lef \
  $(foreach corner,SS TT FF,build/cde_lane/abstract/cde_lane_$(corner).lib)

# One stage of one level: level, stage script, log name.
layout_run = mkdir -p build/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=build/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
  THREADS=$(LAYOUT_THREADS) FLOW_HOME=$(FLOW_HOME) $(3) $(PNR) $(PNR_FLAGS) $(2) > build/$(1)/logs/$(4).log 2>&1 \
  || { tail -40 build/$(1)/logs/$(4).log; exit 1; }

define layout_level
build/$(1)/1_floorplan.odb: $$(NETLIST_$(1)) $$(SDC_$(1)) $(LAYOUT_SCRIPTS) $(FLOORPLAN_SCRIPTS) \
    flow/$(1)/config.mk flow/$(1)/pins.tcl flow/$(1)/macros.tcl $(2)
	$$(call layout_run,$(1),flow/floorplan.tcl,,1_floorplan)

build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb flow/pdn.tcl
	$$(call layout_run,$(1),flow/pdn.tcl,,2_pdn)

build/$(1)/3_place.odb: build/$(1)/2_pdn.odb flow/place.tcl flow/place_repair.tcl flow/scan_stitch.tcl
	$$(call layout_run,$(1),flow/place.tcl,,3_place)

build/$(1)/3_place.png: build/$(1)/3_place.odb flow/picture.tcl
	LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -no_splash -exit flow/picture.tcl > build/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 build/$(1)/logs/picture.log; exit 1; }

.PHONY: floorplan-$(1) pdn-$(1) place-$(1)
floorplan-$(1): build/$(1)/1_floorplan.odb
pdn-$(1): build/$(1)/2_pdn.odb
place-$(1): build/$(1)/3_place.odb
endef

$(eval $(call layout_level,cde_lane,))
$(eval $(call layout_level,chub_cde,$(LANE_VIEWS)))

# LANE VIEWS
# Each corner's timing view is written in a session of its own.
build/cde_lane/abstract/cde_lane.lef: build/cde_lane/3_place.odb flow/abstract.tcl
	$(call layout_run,cde_lane,flow/abstract.tcl,VIEW=lef,abstract_lef)

build/cde_lane/abstract/cde_lane_%.lib: build/cde_lane/3_place.odb flow/abstract.tcl
	$(call layout_run,cde_lane,flow/abstract.tcl,VIEW=lib CORNER=$*,abstract_$*)

.PHONY: abstract-cde_lane layout-pictures check-floorplan
abstract-cde_lane: $(LANE_VIEWS)

# The committed pictures are cut to 32 colours to keep them small.
layout-pictures: build/cde_lane/3_place.png build/chub_cde/3_place.png
	convert build/cde_lane/3_place.png -colors 32 doc/img/cde_lane_place.png
	convert build/chub_cde/3_place.png -colors 32 doc/img/chub_cde_place.png

build/%/3_place.def: build/%/3_place.odb ;

check-floorplan: build/cde_lane/3_place.def build/chub_cde/3_place.def
	LEVEL=cde_lane FLOW_HOME=$(FLOW_HOME) $(VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=chub_cde FLOW_HOME=$(FLOW_HOME) $(VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl
