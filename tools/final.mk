# FINAL REVISION
# The final revision's top is synthesized from the patched copy of the RTL (final-source in the Makefile)
# and laid out as an ECO on the base's placed top, in build/chub_cde_final, with the base's lane.
FINAL_BUILD = build/chub_cde_final
FINAL_DESIGN = build/final/design.json
FINAL_ESTIMATE = 36839
final_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(FINAL_DESIGN)

# SYNTHESIS
# The make includes are read in name order, so prerequisites name the files that synth.mk defines.
$(FINAL_BUILD)/synth/synth.done: $(FINAL_DESIGN) tools/synth.tcl tools/synth_counts.py tools/final.mk \
    constraints/chub_cde_func.sdc build/cde_lane/abstract/cde_lane_SS.lib
	rm -rf $(FINAL_BUILD)/synth/run
	mkdir -p $(FINAL_BUILD)/synth/run
	$(final_files) > $(FINAL_BUILD)/synth/run/files.f
	EDA_NO_STAMP=1 $(SYNTH) $(SYNTH_SCRIPT) top=chub_cde out=$(FINAL_BUILD)/synth/run \
	  files=$(FINAL_BUILD)/synth/run/files.f sdc=$(SYNTH_SDC_chub_cde) resets="$(SYNTH_RESETS_chub_cde)" \
	  $(SYNTH_BOX_chub_cde) > $(FINAL_BUILD)/synth/run/synth.log 2>&1 \
	  || { tail -40 $(FINAL_BUILD)/synth/run/synth.log; exit 1; }
	python3 tools/synth_counts.py $(FINAL_BUILD)/synth/run/cells.txt --level chub_cde \
	  --ceiling $(CEILING_chub_cde) --estimate $(FINAL_ESTIMATE) | tee $(FINAL_BUILD)/synth/run/counts.txt
	cmp -s $(FINAL_BUILD)/synth/run/chub_cde.v $(FINAL_BUILD)/synth/chub_cde.v \
	  || cp $(FINAL_BUILD)/synth/run/chub_cde.v $(FINAL_BUILD)/synth/chub_cde.v
	rm -rf $(FINAL_BUILD)/synth/hints
	cp -r $(FINAL_BUILD)/synth/run/hints $(FINAL_BUILD)/synth/hints
	cp $(FINAL_BUILD)/synth/run/counts.txt $(FINAL_BUILD)/synth/run/cells.txt $(FINAL_BUILD)/synth/
	touch $@

$(FINAL_BUILD)/synth/chub_cde.v: $(FINAL_BUILD)/synth/synth.done
	@test -f $@

# LAYOUT
# One stage in the final revision's folder: stage script, log name, extra environment.
final_run = mkdir -p $(FINAL_BUILD)/logs && \
  LEVEL=chub_cde BUILD_DIR=$(FINAL_BUILD) NETLIST=$(FINAL_BUILD)/synth/chub_cde.v SDC=$(SDC_chub_cde) \
  THREADS=$(LAYOUT_THREADS) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) ROUTER_OPTIONS="$(ROUTER_OPTIONS)" $(3) \
  $(PNR) $(BACKEND_RUN_FLAGS) $(1) > $(FINAL_BUILD)/logs/$(2).log 2>&1 \
  || { tail -40 $(FINAL_BUILD)/logs/$(2).log; exit 1; }

$(FINAL_BUILD)/3_place.odb: $(FINAL_BUILD)/synth/chub_cde.v build/chub_cde/3_place.odb flow/final_place.tcl \
    flow/place_repair.tcl flow/scan_swap.tcl flow/scan_stitch.tcl tools/eco_netlist.tcl $(BACKEND_COMMON)
	$(call final_run,flow/final_place.tcl,3_place,BASE_DIR=build/chub_cde NETLIST_HOOK=tools/eco_netlist.tcl)

$(FINAL_BUILD)/4_cts.odb: $(FINAL_BUILD)/3_place.odb flow/cts.tcl flow/chub_cde/cts.tcl flow/chub_cde/clock_balance.tcl \
    $(LANE_FINAL_VIEWS) $(BACKEND_COMMON)
	$(call final_run,flow/cts.tcl,4_cts)

$(FINAL_BUILD)/5_route.odb: $(FINAL_BUILD)/4_cts.odb flow/route.tcl flow/routed_setup.tcl flow/extract.tcl flow/chub_cde/route.tcl \
    flow/chub_cde/route_blockages.tcl $(LANE_FINAL_VIEWS) $(BACKEND_COMMON)
	$(call final_run,flow/route.tcl,5_route)

$(FINAL_BUILD)/5_eco.odb: $(FINAL_BUILD)/5_route.odb flow/eco.tcl flow/routed_setup.tcl flow/extract.tcl flow/report_endpoints.tcl flow/chub_cde/route.tcl \
    $(LANE_FINAL_VIEWS) $(BACKEND_COMMON)
	$(call final_run,flow/eco.tcl,5_eco)

$(FINAL_BUILD)/6_final.odb: $(FINAL_BUILD)/5_eco.odb flow/final.tcl flow/extract.tcl flow/merge_gds.py build/cde_lane/6_final.gds
	$(call final_run,flow/final.tcl,6_final,$(FINAL_ENV_chub_cde))

$(FINAL_BUILD)/6_final.def $(FINAL_BUILD)/6_final.gds $(FINAL_BUILD)/6_final.v $(FINAL_BUILD)/6_final.spef: \
  $(FINAL_BUILD)/6_final.odb ;

# HAND-OFF VIEWS
FINAL_VIEWS = $(FINAL_BUILD)/views/chub_cde.lef $(foreach corner,SS TT FF,$(FINAL_BUILD)/views/chub_cde_$(corner).lib)

$(FINAL_BUILD)/views/chub_cde.lef: $(FINAL_BUILD)/6_final.odb flow/views.tcl
	$(call final_run,flow/views.tcl,views_lef,VIEW=lef $(TOP_VIEW_BLOCKS))

$(FINAL_BUILD)/views/chub_cde_%.lib: $(FINAL_BUILD)/6_final.odb flow/views.tcl $(LANE_FINAL_VIEWS)
	$(call final_run,flow/views.tcl,views_$*,VIEW=lib CORNER=$* $(TOP_VIEW_BLOCKS))

.PHONY: synth-final place-final final-final views-final
synth-final: $(FINAL_BUILD)/synth/chub_cde.v
place-final: $(FINAL_BUILD)/3_place.odb
final-final: $(FINAL_BUILD)/6_final.odb
views-final: $(FINAL_VIEWS)

# CELLS BY UNIT
# Both revisions' tops synthesized once more with their units kept in place, for the count of cells and
# area by unit. These netlists go nowhere else.
UNITS = cde_capture cde_fft cde_spectrum cde_fill cde_sequencer cde_score cde_regs
UNIT_DIR = build/units

# One report run: revision, command that lists its files, prerequisites.
define unit_run
$(UNIT_DIR)/$(1)/units.txt: tools/synth.tcl tools/final.mk build/cde_lane/abstract/cde_lane_SS.lib $(3)
	rm -rf $(UNIT_DIR)/$(1)/run && mkdir -p $(UNIT_DIR)/$(1)/run
	$(2) > $(UNIT_DIR)/$(1)/run/files.f
	EDA_NO_STAMP=1 $$(SYNTH) $$(SYNTH_SCRIPT) top=chub_cde out=$(UNIT_DIR)/$(1)/run files=$(UNIT_DIR)/$(1)/run/files.f \
	  sdc=$$(SYNTH_SDC_chub_cde) resets="$$(SYNTH_RESETS_chub_cde)" $$(SYNTH_BOX_chub_cde) keep="$(UNITS)" \
	  > $(UNIT_DIR)/$(1)/run/synth.log 2>&1 || { tail -40 $(UNIT_DIR)/$(1)/run/synth.log; exit 1; }
	cp $(UNIT_DIR)/$(1)/run/units.txt $$@
endef

$(eval $(call unit_run,base,printf '%s\n' $$(RTL_chub_cde),design.json))
$(eval $(call unit_run,final,$(final_files),$(FINAL_DESIGN)))

.PHONY: unit-cells
unit-cells: $(UNIT_DIR)/base/units.txt $(UNIT_DIR)/final/units.txt

# EQUIVALENCE
# The final revision's synthesized netlist against its patched RTL, as the base's is proved. The design
# file exists only once final-source has run, so a clean checkout reads no list until then.
EQ_TOP_chub_cde_final = chub_cde
EQ_LIBS_chub_cde_final = $(EQ_LIBS_chub_cde)
EQ_BOX_chub_cde_final = $(EQ_BOX_chub_cde)
EQ_CLOCKS_chub_cde_final = $(EQ_CLOCKS_chub_cde)
EQ_CONTROL_chub_cde_final = $(EQ_CONTROL_chub_cde)
EQ_BUDGET_chub_cde_final = $(EQ_BUDGET_chub_cde)
RTL_chub_cde_final = $(if $(wildcard $(FINAL_DESIGN)),$(shell $(final_files)))
$(eval $(call eq_job,chub_cde_final,synth,$(FINAL_BUILD)/synth/chub_cde.v,))
