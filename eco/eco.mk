# Functional ECO on the routed layouts of an earlier release, included by the Makefile
# ECO_BASE is the build folder of that release, made by `make gds views` at its commit. The slice of
# the current RTL is synthesized as usual in build/hqs_slice, its changed cones are copied into the
# base's routed slice, and the top is re-timed against the new slice views. The results go to
# build/eco/LEVEL with the layout of 6_final in place of the flow's, and the multicast partition is
# the base's own. ECO_EXPECTED lists the register and macro names that the change may touch, and
# the ECO stops on any other endpoint. eco/README.rst describes a round.

ECO := $(B)/eco
ECO_BASE ?=
ECO_EXPECTED ?=
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x64 fakeram7_256x34 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)
ECO_LIBS := $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))))

.PHONY: eco eco-base eco-hqs_slice eco-hqs_top eco-views eco-frozen

eco: $(ECO)/hqs_slice/6_final.gds $(ECO)/hqs_top/6_final.gds $(ECO)/hqs_slice/abstract/views.done \
  $(ECO)/hqs_top/abstract/views.done
eco-hqs_slice: $(ECO)/hqs_slice/6_final.odb
eco-hqs_top: $(ECO)/hqs_top/6_final.odb
eco-views: $(ECO)/hqs_slice/abstract/views.done

# eco_run LEVEL LOG COMMAND: a step of an ECO level, logged like the flow's
eco_run = mkdir -p $(ECO)/$(1)/logs && { $(3) > $(ECO)/$(1)/logs/$(2).log 2>&1 || \
  { tail -n 40 $(ECO)/$(1)/logs/$(2).log; exit 1; }; }

# The base: every level routed, with its views
ECO_BASE_FILES = $(foreach level,$(LEVELS),$(ECO_BASE)/$(level)/6_final.odb $(ECO_BASE)/$(level)/6_final.v \
  $(ECO_BASE)/$(level)/1_synth.v $(ECO_BASE)/$(level)/scan_chains.txt) \
  $(ECO_BASE)/hqs_mcast/6_final.gds $(ECO_BASE)/hqs_mcast/abstract/views.done
eco-base:
	@test -n "$(ECO_BASE)" || { echo "eco: set ECO_BASE to the build folder of the release to change"; exit 1; }
	@test -n "$(ECO_EXPECTED)" || { echo "eco: set ECO_EXPECTED to the endpoints that the change may touch"; exit 1; }
	@for file in $(ECO_BASE_FILES); do test -f $$file || { echo "eco: the base has no $$file"; exit 1; }; done
	@echo "eco: the base in $(ECO_BASE) is complete"

# Slice: the changed cones of the current RTL, copied into the routed base
$(ECO)/hqs_slice/cones.tcl: $(B)/hqs_slice/1_synth.v scripts/eco_cones.py | eco-base
	$(call eco_run,hqs_slice,cones,python3 scripts/eco_cones.py --old $(ECO_BASE)/hqs_slice/1_synth.v \
	  --new $(B)/hqs_slice/1_synth.v --routed $(ECO_BASE)/hqs_slice/6_final.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) --output $@)
	@tail -n 5 $(ECO)/hqs_slice/logs/cones.log

ECO_LAYOUT_INPUTS = flow/eco.tcl flow/timing.tcl flow/setup.tcl flow/kit.tcl flow/$(1).cfg.tcl \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(wildcard $(FLOW_HOOKS)/*.tcl) \
  $(ECO_BASE)/$(1)/6_final.odb $(foreach corner,$(CORNERS),$(ECO_BASE)/$(1)/6_final.$(corner).spef)

$(ECO)/hqs_slice/stamps/eco.sum: $(ECO)/hqs_slice/cones.tcl FORCE | eco-base
	@$(call hash,$< eco/hqs_slice.tcl $(call ECO_LAYOUT_INPUTS,hqs_slice),\
	  $(PNR_VERSION) && echo "$(ECO_EXPECTED)")

$(ECO)/hqs_slice/6_final.odb: $(ECO)/hqs_slice/stamps/eco.sum
	@mkdir -p $(@D)/reports
	cp $(ECO_BASE)/hqs_slice/scan_chains.txt $(@D)/
	$(call eco_run,hqs_slice,7_eco,env LEVEL=hqs_slice BUILD_ROOT=$(ECO) BASE_DIR=$(ECO_BASE)/hqs_slice \
	  ECO_CONES=$(ECO)/hqs_slice/cones.tcl ECO_EXPECTED="$(ECO_EXPECTED)" $(PNR) flow/eco.tcl)

# Views of an ECO level, one session a corner, with the sums of the layout they were made from
$(ECO)/hqs_slice/abstract/views.done $(ECO)/hqs_top/abstract/views.done: $(ECO)/%/abstract/views.done: \
  $(ECO)/%/6_final.odb flow/views.tcl
	@mkdir -p $(@D) $(ECO)/$*/stamps
	@{ sha256sum $(ECO)/$*/6_final.odb $(foreach corner,$(CORNERS),$(ECO)/$*/6_final.$(corner).spef) flow/views.tcl \
	  && $(PNR_VERSION); } > $(ECO)/$*/stamps/views.sum
	$(foreach corner,$(CORNERS),$(call eco_run,$*,6_views_$(corner),env LEVEL=$* \
	  BUILD_ROOT=$(ECO) CORNER=$(corner) $(PNR) flow/views.tcl) &&) touch $@

$(ECO)/hqs_mcast/abstract/views.done $(ECO)/hqs_mcast/6_final.gds: | eco-base
	@mkdir -p $(ECO)
	ln -sfn $(abspath $(ECO_BASE))/hqs_mcast $(ECO)/hqs_mcast

# Top: re-timed against the new slice views, repaired only where it must be
$(ECO)/hqs_top/stamps/eco.sum: $(ECO)/hqs_slice/abstract/views.done $(ECO)/hqs_mcast/abstract/views.done FORCE | eco-base
	@$(call hash,$(foreach block,$(PARTITIONS),$(ECO)/$(block)/abstract/$(block).lef \
	  $(foreach corner,$(CORNERS),$(ECO)/$(block)/abstract/$(block)_$(corner).lib)) \
	  $(call ECO_LAYOUT_INPUTS,hqs_top),$(PNR_VERSION))

$(ECO)/hqs_top/6_final.odb: $(ECO)/hqs_top/stamps/eco.sum
	@mkdir -p $(@D)/reports
	cp $(ECO_BASE)/hqs_top/scan_chains.txt $(ECO_BASE)/hqs_top/1_synth.v $(@D)/
	$(call eco_run,hqs_top,7_eco,env LEVEL=hqs_top BUILD_ROOT=$(ECO) BASE_DIR=$(ECO_BASE)/hqs_top $(PNR) flow/eco.tcl)

$(ECO)/%/6_final.def $(ECO)/%/6_final.v $(foreach corner,$(CORNERS),$(ECO)/%/6_final.$(corner).spef): $(ECO)/%/6_final.odb ;

# GDS of the ECO levels, as the flow streams its own
ECO_GDS_BLOCKS_hqs_slice :=
ECO_GDS_BLOCKS_hqs_top := $(ECO)/hqs_slice/6_final.gds $(ECO)/hqs_mcast/6_final.gds
ECO_LEVEL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeregfile_128x64 fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef)
$(ECO)/hqs_slice/6_final.gds: LEVEL_LEFS = $(ECO_LEVEL_LEFS)
$(ECO)/hqs_top/6_final.gds: LEVEL_LEFS = $(ECO_LEVEL_LEFS) $(foreach block,$(PARTITIONS),$(ECO)/$(block)/abstract/$(block).lef)

$(ECO)/hqs_slice/6_final.gds $(ECO)/hqs_top/6_final.gds: $(ECO)/%/6_final.gds: $(ECO)/%/6_final.def $$(ECO_GDS_BLOCKS_$$*)
	$(call eco_run,$*,6_gds_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO)/$*/klayout.lyt \
	  --lef-files $(LEVEL_LEFS) --reference-dir $(ECO)/$*)
	$(call eco_run,$*,6_gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS) $(ECO_GDS_BLOCKS_$*)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO)/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# The slice's [frozen] exceptions for the ECO's sign-off configuration, from the ECO stage's lists of
# removed and moved cells. ECO_REASON says why the cells went.
ECO_REASON ?=
eco-frozen: $(ECO)/hqs_slice/6_final.odb
	@test -n "$(ECO_REASON)" || { echo "eco: set ECO_REASON to the change that removed the cells"; exit 1; }
	python3 scripts/frozen_except.py --edits $(ECO)/hqs_slice/reports/7_eco_edits.txt \
	  --moved $(ECO)/hqs_slice/reports/7_eco_moved.txt --start $(ECO_BASE)/hqs_slice/6_final.def \
	  --reason "$(ECO_REASON)" --output $(ECO)/hqs_slice.frozen.toml
