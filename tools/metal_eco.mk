# METAL ECO
# The make includes are read in name order and the Makefile's own variables after them, so
# prerequisites name files, not the variables that synth.mk or the Makefile define.
# The read-data fix of release 1.2 as a metal-only ECO on each revision's
# routed top of release 1.1: spare cells of the placed islands take the new
# logic, and only the nets that the ECO file edits are routed again, in
# build/chub_cde_eco and build/chub_cde_final_eco.
METAL_ECO_LEVELS = chub_cde_eco chub_cde_final_eco
METAL_ECO_START_chub_cde_eco = build/chub_cde
METAL_ECO_START_chub_cde_final_eco = build/chub_cde_final
METAL_ECO_FILE_chub_cde_eco = eco/rdata_base.eco
METAL_ECO_FILE_chub_cde_final_eco = eco/rdata_final.eco
METAL_ECO_DESIGN_chub_cde_eco = build/eco_base/design.json
METAL_ECO_DESIGN_chub_cde_final_eco = build/eco_final/design.json
METAL_ECO_ESTIMATE_chub_cde_eco = $(ESTIMATE_chub_cde)
METAL_ECO_ESTIMATE_chub_cde_final_eco = $(FINAL_ESTIMATE)
METAL_ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
metal_eco_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)

# One session of one ECO build: build, stage script, log name, extra environment.
metal_eco_run = mkdir -p build/$(1)/logs && \
  LEVEL=chub_cde BUILD_DIR=build/$(1) START_DIR=$(METAL_ECO_START_$(1)) ECO_FILE=$(METAL_ECO_FILE_$(1)) \
  SDC=$(SDC_chub_cde) THREADS=$(LAYOUT_THREADS) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
  ROUTER_OPTIONS="$(ROUTER_OPTIONS)" $(4) $(PNR) $(BACKEND_RUN_FLAGS) $(2) > build/$(1)/logs/$(3).log 2>&1 \
  || { tail -40 build/$(1)/logs/$(3).log; exit 1; }

define metal_eco_level
# SYNTHESIS OF THE PATCHED RTL
# The configuration's files.synth, and the register hints of its equivalence proof.
build/$(1)/synth/synth.done: $(METAL_ECO_DESIGN_$(1)) tools/synth.tcl tools/synth_counts.py tools/metal_eco.mk \
    constraints/chub_cde_func.sdc build/cde_lane/abstract/cde_lane_SS.lib
	rm -rf build/$(1)/synth/run
	mkdir -p build/$(1)/synth/run
	$$(call metal_eco_files,$(METAL_ECO_DESIGN_$(1))) > build/$(1)/synth/run/files.f
	EDA_NO_STAMP=1 $$(SYNTH) $$(SYNTH_SCRIPT) top=chub_cde out=build/$(1)/synth/run \
	  files=build/$(1)/synth/run/files.f sdc=$$(SYNTH_SDC_chub_cde) resets="$$(SYNTH_RESETS_chub_cde)" \
	  $$(SYNTH_BOX_chub_cde) > build/$(1)/synth/run/synth.log 2>&1 \
	  || { tail -40 build/$(1)/synth/run/synth.log; exit 1; }
	python3 tools/synth_counts.py build/$(1)/synth/run/cells.txt --level chub_cde \
	  --ceiling $$(CEILING_chub_cde) --estimate $$(METAL_ECO_ESTIMATE_$(1)) | tee build/$(1)/synth/run/counts.txt
	cmp -s build/$(1)/synth/run/chub_cde.v build/$(1)/synth/chub_cde.v \
	  || cp build/$(1)/synth/run/chub_cde.v build/$(1)/synth/chub_cde.v
	rm -rf build/$(1)/synth/hints
	cp -r build/$(1)/synth/run/hints build/$(1)/synth/hints
	cp build/$(1)/synth/run/counts.txt build/$(1)/synth/run/cells.txt build/$(1)/synth/
	touch $$@

build/$(1)/synth/chub_cde.v: build/$(1)/synth/synth.done
	@test -f $$@

# LAYOUT
# A scratch session from the start's DEF routes the edited nets with every other net held, and the ECO
# session lays those wires into the start's database. The report compares both DEF files.
build/$(1)/metal_eco/routes.txt: $(METAL_ECO_START_$(1))/6_final.def $(METAL_ECO_FILE_$(1)) flow/metal_eco_route.tcl \
    flow/metal_eco_edits.tcl flow/config.tcl flow/chub_cde/cts.tcl flow/chub_cde/route.tcl $(LANE_FINAL_VIEWS)
	$$(call metal_eco_run,$(1),flow/metal_eco_route.tcl,metal_eco_route)

build/$(1)/6_final.odb: build/$(1)/metal_eco/routes.txt $(METAL_ECO_START_$(1))/6_final.odb \
    $(METAL_ECO_START_$(1))/4_cts.sdc flow/metal_eco.tcl flow/metal_eco_report.py flow/merge_gds.py \
    flow/checks.tcl flow/corners.tcl build/cde_lane/6_final.gds
	$$(call metal_eco_run,$(1),flow/metal_eco.tcl,metal_eco)
	python3 flow/metal_eco_report.py --start $(METAL_ECO_START_$(1))/6_final.def --final build/$(1)/6_final.def \
	  --eco $(METAL_ECO_FILE_$(1)) --tech-lef $(METAL_ECO_TECH_LEF) --output build/$(1)/reports/metal_eco_nets.rpt \
	  || { rm -f $$@; exit 1; }

build/$(1)/6_final.def build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb ;

# HAND-OFF VIEWS
build/$(1)/views/chub_cde.lef: build/$(1)/6_final.odb flow/views.tcl
	$$(call metal_eco_run,$(1),flow/views.tcl,views_lef,VIEW=lef $(TOP_VIEW_BLOCKS))

build/$(1)/views/chub_cde_%.lib: build/$(1)/6_final.odb flow/views.tcl $(LANE_FINAL_VIEWS)
	$$(call metal_eco_run,$(1),flow/views.tcl,views_$$*,VIEW=lib CORNER=$$* $(TOP_VIEW_BLOCKS))

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, with the scan outputs that the layout stitched
# taken off both. The design file exists only once its source copy is made.
EQ_TOP_$(1) = chub_cde
EQ_LIBS_$(1) = $$(EQ_LIBS_chub_cde)
EQ_BOX_$(1) = $$(EQ_BOX_chub_cde)
EQ_CLOCKS_$(1) = $$(EQ_CLOCKS_chub_cde)
EQ_CONTROL_$(1) = $$(EQ_CONTROL_chub_cde)
EQ_BUDGET_$(1) = $$(EQ_BUDGET_chub_cde)
RTL_$(1) = $$(if $$(wildcard $(METAL_ECO_DESIGN_$(1))),$$(shell $$(call metal_eco_files,$(METAL_ECO_DESIGN_$(1)))))

# The release netlist without the ECO must fail the same proof against the patched RTL, with exit 1. It
# takes the reference, hints and job of the passing proof.
build/$(1)/eqcheck/release/verdict.txt: build/$(1)/eqcheck/routed/verdict.txt $(METAL_ECO_START_$(1))/6_final.v
	rm -rf $$(call eq_dir,$(1),release) && mkdir -p $$(call eq_dir,$(1),release)/in
	cp -r $$(addprefix $$(call eq_dir,$(1),routed)/in/,ref.v ref.v.boxes hints) $$(call eq_dir,$(1),release)/in/
	python3 tools/strip_ports.py $(METAL_ECO_START_$(1))/6_final.v $$(call eq_dir,$(1),release)/in/net.v scan_out
	cp $$(call eq_dir,$(1),routed)/job.yaml $$(call eq_dir,$(1),release)/
	cd $$(call eq_dir,$(1),release) && $$(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -3 run.log; test $$$$status -eq 1
	grep -h "Verdict: NOT-EQUIVALENT" $$(call eq_dir,$(1),release)/run.log > $$@
endef

$(foreach level,$(METAL_ECO_LEVELS),$(eval $(call metal_eco_level,$(level))))
$(foreach level,$(METAL_ECO_LEVELS),$(eval $(call eq_job,$(level),routed,build/$(level)/6_final.v,scan_out)))

# TARGETS
# eco-chub_cde also names the base's ECO stage of the layout flow (5_eco), which the release layout
# that the metal ECO starts from needs anyway.
METAL_ECO_VIEWS = views/chub_cde.lef $(foreach corner,SS TT FF,views/chub_cde_$(corner).lib)

.PHONY: eco-chub_cde eco-chub_cde_final synth-eco-chub_cde synth-eco-chub_cde_final
.PHONY: views-eco-chub_cde views-eco-chub_cde_final equivalence-eco-chub_cde equivalence-eco-chub_cde_final
eco-chub_cde: build/chub_cde_eco/6_final.odb
eco-chub_cde_final: build/chub_cde_final_eco/6_final.odb
synth-eco-chub_cde: build/chub_cde_eco/synth/chub_cde.v
synth-eco-chub_cde_final: build/chub_cde_final_eco/synth/chub_cde.v
views-eco-chub_cde: $(addprefix build/chub_cde_eco/,$(METAL_ECO_VIEWS))
views-eco-chub_cde_final: $(addprefix build/chub_cde_final_eco/,$(METAL_ECO_VIEWS))
equivalence-eco-chub_cde: equivalence-routed-chub_cde_eco
equivalence-eco-chub_cde_final: equivalence-routed-chub_cde_final_eco

.PHONY: equivalence-eco-negative check-metal-eco-negative
check-negative: equivalence-eco-negative check-metal-eco-negative
equivalence-eco-negative: build/chub_cde_eco/eqcheck/release/verdict.txt build/chub_cde_final_eco/eqcheck/release/verdict.txt

# The report fails on a spare moved by one site, and an ECO file of the other revision stops at its
# first line that the layout does not match.
METAL_ECO_CHECKS = build/checks/metal_eco
check-metal-eco-negative: build/chub_cde_eco/6_final.odb
	mkdir -p $(METAL_ECO_CHECKS)
	awk '/^ *- spare_1_28 / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } 1' \
	  build/chub_cde_eco/6_final.def > $(METAL_ECO_CHECKS)/moved.def
	! python3 flow/metal_eco_report.py --start build/chub_cde/6_final.def --final $(METAL_ECO_CHECKS)/moved.def \
	  --eco eco/rdata_base.eco --tech-lef $(METAL_ECO_TECH_LEF) --output $(METAL_ECO_CHECKS)/moved.rpt \
	  > $(METAL_ECO_CHECKS)/moved.log 2>&1
	grep "^changed spare_1_28 " $(METAL_ECO_CHECKS)/moved.log
	! ( $(call metal_eco_run,chub_cde_eco,flow/metal_eco_route.tcl,metal_eco_negative,\
	  BUILD_DIR=$(METAL_ECO_CHECKS) ECO_FILE=eco/rdata_final.eco) ) > /dev/null
	grep "eco: _41192_/B is on net23451, not _07627_" build/chub_cde_eco/logs/metal_eco_negative.log
