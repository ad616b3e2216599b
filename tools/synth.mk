# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

RTL_cde_lane := $(call json_files,designs/cde_lane.json)
RTL_chub_cde := $(call json_files,design.json)
SYNTH_SDC_cde_lane = constraints/cde_lane_func.sdc
SYNTH_SDC_chub_cde = constraints/chub_cde_func.sdc
SYNTH_RESETS_cde_lane = rst_n
SYNTH_RESETS_chub_cde = rst_n reg_rst_n
CEILING_cde_lane = 78000
CEILING_chub_cde = 48000
ESTIMATE_cde_lane = 26000
ESTIMATE_chub_cde = 16000

# The top takes the lane as a black box, timed by the placed lane's slow view, which is made first.
LANE_SLOW_LIB = build/cde_lane/abstract/cde_lane_SS.lib
SYNTH_BOX_chub_cde = box=cde_lane box_lib=$(LANE_SLOW_LIB)

# Each level resynthesizes when the content of its sources, constraints or script changes. The netlist is
# replaced only when it differs, so that the layout stages behind it keep their results otherwise.
define synth_level
build/$(1)/synth/inputs.sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(SYNTH_SCRIPT) tools/synth.mk tools/synth_counts.py $$(SYNTH_SDC_$(1)) $$(RTL_$(1)) \
	  $$(filter %.lib,$$(subst box_lib=,,$$(SYNTH_BOX_$(1)))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth/synth.done: build/$(1)/synth/inputs.sum
	rm -rf build/$(1)/synth/run
	mkdir -p build/$(1)/synth/run
	printf '%s\n' $$(RTL_$(1)) > build/$(1)/synth/run/files.f
	EDA_NO_STAMP=1 $(SYNTH) $(SYNTH_SCRIPT) top=$(1) out=build/$(1)/synth/run \
	  files=build/$(1)/synth/run/files.f sdc=$$(SYNTH_SDC_$(1)) resets="$$(SYNTH_RESETS_$(1))" \
	  $$(SYNTH_BOX_$(1)) > build/$(1)/synth/run/synth.log 2>&1 \
	  || { tail -40 build/$(1)/synth/run/synth.log; exit 1; }
	python3 tools/synth_counts.py build/$(1)/synth/run/cells.txt --level $(1) \
	  --ceiling $$(CEILING_$(1)) --estimate $$(ESTIMATE_$(1)) | tee build/$(1)/synth/run/counts.txt
	cmp -s build/$(1)/synth/run/$(1).v build/$(1)/synth/$(1).v \
	  || cp build/$(1)/synth/run/$(1).v build/$(1)/synth/$(1).v
	rm -rf build/$(1)/synth/hints
	cp -r build/$(1)/synth/run/hints build/$(1)/synth/hints
	cp build/$(1)/synth/run/counts.txt build/$(1)/synth/run/cells.txt build/$(1)/synth/
	touch $$@

build/$(1)/synth/$(1).v: build/$(1)/synth/synth.done
	@test -f $$@

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef

$(eval $(call synth_level,cde_lane))
$(eval $(call synth_level,chub_cde))
build/chub_cde/synth/inputs.sum: $(LANE_SLOW_LIB)

.PHONY: FORCE
FORCE:
