# Release 1.1 as an ECO on the routed layouts of release 1.0, included by the Makefile
# The RTL and scripts of release 1.0 stay as they are, so that the stages in build/LEVEL/ rebuild its
# layouts bit for bit. release_1_0.sha256 holds the sums of the routed DEF and netlist of each level
# from the clean-checkout sign-off of release 1.0, and the ECO starts only from a base that matches
# them. release_1_1.patch is applied to a copy of the RTL and testbench in build/eco/src/. Each ECO
# level is built in build/eco/LEVEL/ with the layout of 6_final in place of the flow's; the multicast
# partition is not touched and build/eco/hqs_mcast is a link to release 1.0's.

ECO := $(B)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/release_1_1.patch
ECO_BASE_SUMS := eco/release_1_0.sha256
ECO_RTL_hqs_slice = $(patsubst %,$(ECO_SRC)/%,$(RTL_hqs_slice))
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x64 fakeram7_256x34 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)
ECO_LIBS := $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))))

.PHONY: eco eco-src eco-base eco-hqs_slice eco-hqs_top eco-views eco-frozen eco-top-unchanged

eco: $(ECO)/hqs_slice/6_final.gds $(ECO)/hqs_top/6_final.gds $(ECO)/hqs_slice/abstract/views.done \
  $(ECO)/hqs_top/abstract/views.done
eco-src: $(ECO_SRC)/applied
eco-hqs_slice: $(ECO)/hqs_slice/6_final.odb
eco-hqs_top: $(ECO)/hqs_top/6_final.odb
eco-views: $(ECO)/hqs_slice/abstract/views.done

# eco_run LEVEL LOG COMMAND: a step of an ECO level, logged like the flow's
eco_run = mkdir -p $(ECO)/$(1)/logs && { $(3) > $(ECO)/$(1)/logs/$(2).log 2>&1 || \
  { tail -n 40 $(ECO)/$(1)/logs/$(2).log; exit 1; }; }

# Sources of release 1.1
$(ECO_SRC)/applied: $(ECO_PATCH) $(RTL_hqs_top) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_RTL_hqs_slice) $(ECO_SRC)/tb/hqs_tb.sv: $(ECO_SRC)/applied ;

# The base: release 1.0's routed levels, as the flow rebuilt them
eco-base: $(foreach level,$(LEVELS),$(B)/$(level)/6_final.def $(B)/$(level)/6_final.v)
	@cd $(B) && sha256sum --check --quiet $(abspath $(ECO_BASE_SUMS)) || \
	  { echo "eco: the routed layouts in $(B) are not those of release 1.0 ($(ECO_BASE_SUMS)); the ECO needs them as its start"; exit 1; }
	@echo "eco: the base matches release 1.0"

# Slice: synthesis of the new RTL, the changed cones, the ECO on the routed database
$(ECO)/hqs_slice/stamps/synth.sum: $(ECO_SRC)/applied FORCE
	@$(call hash,$(ECO_RTL_hqs_slice) constraints/hqs_slice.func.sdc tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(ECO)/hqs_slice/1_synth.v: $(ECO)/hqs_slice/stamps/synth.sum
	$(call eco_run,hqs_slice,1_synth,env RTL_FILES="$(ECO_RTL_hqs_slice)" BLOCKS="" $(SYNTH) hqs_slice $(ECO)/hqs_slice)

$(ECO)/hqs_slice/cones.tcl: $(ECO)/hqs_slice/1_synth.v $(B)/hqs_slice/1_synth.v $(B)/hqs_slice/6_final.v scripts/eco_cones.py | eco-base
	$(call eco_run,hqs_slice,cones,python3 scripts/eco_cones.py --old $(B)/hqs_slice/1_synth.v \
	  --new $(ECO)/hqs_slice/1_synth.v --routed $(B)/hqs_slice/6_final.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) --output $@)
	@tail -n 5 $(ECO)/hqs_slice/logs/cones.log

ECO_LAYOUT_INPUTS = flow/eco.tcl flow/timing.tcl flow/setup.tcl flow/kit.tcl flow/$(1).cfg.tcl \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(wildcard $(FLOW_HOOKS)/*.tcl) \
  $(B)/$(1)/6_final.odb $(foreach corner,$(CORNERS),$(B)/$(1)/6_final.$(corner).spef)

$(ECO)/hqs_slice/stamps/eco.sum: $(ECO)/hqs_slice/cones.tcl FORCE | eco-base
	@$(call hash,$< eco/hqs_slice.tcl $(call ECO_LAYOUT_INPUTS,hqs_slice),$(PNR_VERSION))

$(ECO)/hqs_slice/6_final.odb: $(ECO)/hqs_slice/stamps/eco.sum
	@mkdir -p $(@D)/reports
	cp $(B)/hqs_slice/scan_chains.txt $(@D)/
	$(call eco_run,hqs_slice,7_eco,env LEVEL=hqs_slice BUILD_ROOT=$(ECO) BASE_DIR=$(B)/hqs_slice \
	  ECO_CONES=$(ECO)/hqs_slice/cones.tcl $(PNR) flow/eco.tcl)

# Views of an ECO level, one session a corner, with the sums of the layout they were made from
$(ECO)/hqs_slice/abstract/views.done $(ECO)/hqs_top/abstract/views.done: $(ECO)/%/abstract/views.done: \
  $(ECO)/%/6_final.odb flow/views.tcl
	@mkdir -p $(@D) $(ECO)/$*/stamps
	@{ sha256sum $(ECO)/$*/6_final.odb $(foreach corner,$(CORNERS),$(ECO)/$*/6_final.$(corner).spef) flow/views.tcl \
	  && $(PNR_VERSION); } > $(ECO)/$*/stamps/views.sum
	$(foreach corner,$(CORNERS),$(call eco_run,$*,6_views_$(corner),env LEVEL=$* \
	  BUILD_ROOT=$(ECO) CORNER=$(corner) $(PNR) flow/views.tcl) &&) touch $@

$(ECO)/hqs_mcast/abstract/views.done $(ECO)/hqs_mcast/6_final.gds: $(B)/hqs_mcast/abstract/views.done $(B)/hqs_mcast/6_final.gds
	@mkdir -p $(ECO)
	ln -sfn ../hqs_mcast $(ECO)/hqs_mcast

# Top: re-timed against the new slice views, repaired only where it must be
$(ECO)/hqs_top/stamps/eco.sum: $(ECO)/hqs_slice/abstract/views.done $(ECO)/hqs_mcast/abstract/views.done FORCE | eco-base
	@$(call hash,$(foreach block,$(PARTITIONS),$(ECO)/$(block)/abstract/$(block).lef \
	  $(foreach corner,$(CORNERS),$(ECO)/$(block)/abstract/$(block)_$(corner).lib)) \
	  $(call ECO_LAYOUT_INPUTS,hqs_top),$(PNR_VERSION))

$(ECO)/hqs_top/6_final.odb: $(ECO)/hqs_top/stamps/eco.sum
	@mkdir -p $(@D)/reports
	cp $(B)/hqs_top/scan_chains.txt $(B)/hqs_top/1_synth.v $(@D)/
	$(call eco_run,hqs_top,7_eco,env LEVEL=hqs_top BUILD_ROOT=$(ECO) BASE_DIR=$(B)/hqs_top $(PNR) flow/eco.tcl)

$(ECO)/%/6_final.def $(ECO)/%/6_final.v $(foreach corner,$(CORNERS),$(ECO)/%/6_final.$(corner).spef): $(ECO)/%/6_final.odb ;

# GDS of the ECO levels, as the flow streams its own
ECO_GDS_BLOCKS_hqs_slice :=
ECO_GDS_BLOCKS_hqs_top := $(ECO)/hqs_slice/6_final.gds $(B)/hqs_mcast/6_final.gds
$(ECO)/hqs_slice/6_final.gds: LEVEL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeregfile_128x64 fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef)
$(ECO)/hqs_top/6_final.gds: LEVEL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeregfile_128x64 fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(foreach block,$(PARTITIONS),$(ECO)/$(block)/abstract/$(block).lef)

$(ECO)/hqs_slice/6_final.gds $(ECO)/hqs_top/6_final.gds: $(ECO)/%/6_final.gds: $(ECO)/%/6_final.def $$(ECO_GDS_BLOCKS_$$*)
	$(call eco_run,$*,6_gds_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO)/$*/klayout.lyt \
	  --lef-files $(LEVEL_LEFS) --reference-dir $(ECO)/$*)
	$(call eco_run,$*,6_gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS) $(ECO_GDS_BLOCKS_$*)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO)/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# The slice's [frozen] exceptions, from the ECO stage's lists of removed and moved cells. The file is
# committed, so this target is run by hand after a change of the ECO.
eco-frozen: $(ECO)/hqs_slice/6_final.odb
	python3 scripts/frozen_except.py --edits $(ECO)/hqs_slice/reports/7_eco_edits.txt \
	  --moved $(ECO)/hqs_slice/reports/7_eco_moved.txt --start build/hqs_slice/6_final.def \
	  --reason "the multicast debt counts units of 4 bytes: the gates of the old debt arithmetic are removed, and cells that the timing repair widened were moved to free sites beside their places" \
	  --output eco/hqs_slice.frozen.toml

# The top's ECO changes nothing: its DEF and netlist keep release 1.0's sums.
ECO_TOP_SUMS ?= $(ECO_BASE_SUMS)
eco-top-unchanged: $(ECO)/hqs_top/6_final.def $(ECO)/hqs_top/6_final.v
	@grep ' hqs_top/' $(ECO_TOP_SUMS) | (cd $(ECO) && sha256sum --check --quiet) || \
	  { echo "eco: the top's ECO layout differs from release 1.0's"; exit 1; }
	@echo "eco: the top's ECO layout is release 1.0's, byte for byte"
