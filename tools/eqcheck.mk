# EQUIVALENCE
EQCHECK ?= eqcheck
EQ_LIB_DIR = /opt/orfs/flow/platforms/asap7/lib/NLDM
EQ_STD_LIBS := $(foreach vt,L R SL,$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
EQ_LIBS_cde_lane = $(EQ_STD_LIBS) $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram7_64x256.lib
EQ_LIBS_chub_cde = $(EQ_STD_LIBS) $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib \
  $(EQ_LIB_DIR)/fakeregfile_64x64.lib
EQ_BOX_chub_cde = --blackbox cde_lane
EQ_CLOCKS_cde_lane = 'clk'
EQ_CLOCKS_chub_cde = 'clk', 'reg_clk'

# With two clocks the checker cannot judge glitches on clocks and resets, which the crossing check covers.
EQ_CONTROL_cde_lane = on
EQ_CONTROL_chub_cde = off
EQ_BUDGET_cde_lane = 1500
EQ_BUDGET_chub_cde = 3600
EQ_IGNORED = 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL'

comma := ,
empty :=
space := $(empty) $(empty)
eq_quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# The checker refuses paths through the build link and inputs in its own folder, so each job runs in
# the link's real folder with its inputs one folder below.
eq_dir = $(realpath build)/$(1)/eqcheck/$(2)

# One proof: level, name, netlist, ports that the layout added and the RTL ties off. A level whose build
# folder is not named after its top module names it in EQ_TOP_level. The synthesis stages
# name black boxes without defining them, so each stage gets the boxes' ports appended.
define eq_job
build/$(1)/eqcheck/$(2)/inputs.sum: $(3) build/$(1)/synth/synth.done $$(RTL_$(1)) tools/eqcheck.yaml FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) $$(RTL_$(1)) tools/eqcheck.mk tools/eqcheck.yaml tools/strip_ports.py > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/eqcheck/$(2)/verdict.txt: build/$(1)/eqcheck/$(2)/inputs.sum
	rm -rf $$(call eq_dir,$(1),$(2))/in $$(call eq_dir,$(1),$(2))/report.json $$@
	mkdir -p $$(call eq_dir,$(1),$(2))/in
	$$(SYNTH) ref --top $$(or $$(EQ_TOP_$(1)),$(1)) $$(addprefix --lib ,$$(EQ_LIBS_$(1))) $$(EQ_BOX_$(1)) $(addprefix --remove-port ,$(4)) \
	  --ignore-assertions --findings $$(call eq_dir,$(1),$(2))/in/ref.findings \
	  -o $$(call eq_dir,$(1),$(2))/in/ref.v $$(RTL_$(1)) > build/$(1)/eqcheck/$(2)/ref.log 2>&1 \
	  || { tail -20 build/$(1)/eqcheck/$(2)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(3) $$(call eq_dir,$(1),$(2))/in/net.v $(4)
	cp -r build/$(1)/synth/hints $$(call eq_dir,$(1),$(2))/in/hints
	for stage in $$(call eq_dir,$(1),$(2))/in/hints/*.v; do \
	  grep -q '(\* blackbox \*)' $$$$stage || cat $$(call eq_dir,$(1),$(2))/in/ref.v.boxes >> $$$$stage; done
	sed -e "s|@TOP@|$$(or $$(EQ_TOP_$(1)),$(1))|" -e "s|@CLOCKS@|$$(EQ_CLOCKS_$(1))|" -e "s|@IGNORED@|$$(EQ_IGNORED)|" -e "s|@CONTROL@|$$(EQ_CONTROL_$(1))|" -e "s|@BUDGET@|$$(EQ_BUDGET_$(1))|" \
	  -e "s|@HINTS@|'in/hints'|" -e "s|@LIBERTY@|$$(call eq_quoted,$$(EQ_LIBS_$(1)))|" \
	  tools/eqcheck.yaml > $$(call eq_dir,$(1),$(2))/job.yaml
	cd $$(call eq_dir,$(1),$(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -h "Verdict" run.log > verdict.new; tail -3 run.log; \
	  test $$$$status -eq 0 && mv verdict.new verdict.txt

.PHONY: eqcheck-$(2)-$(1) equivalence-$(2)-$(1)
eqcheck-$(2)-$(1): build/$(1)/eqcheck/$(2)/verdict.txt
equivalence-$(2)-$(1): eqcheck-$(2)-$(1)
endef

$(eval $(call eq_job,cde_lane,synth,build/cde_lane/synth/cde_lane.v,))
$(eval $(call eq_job,chub_cde,synth,build/chub_cde/synth/chub_cde.v,))
$(eval $(call eq_job,cde_lane,place,build/cde_lane/3_place.v,scan_out))

# PLACED NETLIST
build/cde_lane/3_place.v: build/cde_lane/3_place.odb tools/write_netlist.tcl
	DB=$< NETLIST=$@ $(PNR) -no_init -no_splash -exit -threads 1 tools/write_netlist.tcl \
	  > build/cde_lane/logs/write_netlist.log 2>&1 || { tail -20 build/cde_lane/logs/write_netlist.log; exit 1; }
