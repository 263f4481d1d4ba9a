# PASTORALE-HQS implementation flow
# Each stage of each level leaves a checkpoint in build/LEVEL/. A stage runs again when the content of
# one of its inputs changes (build/LEVEL/stamps/STAGE.sum holds their sha256), not when a date does.
# The tool commands and thread counts are in tools/tools.mk.

include tools/tools.mk

.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_ROOT ?= build
B := $(BUILD_ROOT)

PARTITIONS := hqs_slice hqs_mcast
LEVELS := $(PARTITIONS) hqs_top
CORNERS := SS TT FF

# Sources
RTL_COMMON := rtl/hqs_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_hqs_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_hqs_mcast := $(RTL_COMMON) $(sort $(wildcard rtl/mcast/*.sv))
RTL_hqs_top := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv rtl/mcast/*.sv rtl/top/*.sv)) rtl/hqs_top.sv
BLOCKS_hqs_slice :=
BLOCKS_hqs_mcast :=
BLOCKS_hqs_top := $(PARTITIONS)

# Layout inputs of every stage. At the top the partitions' views count for every stage, since timing
# repair reads their Liberty.
FLOW_COMMON = flow/kit.tcl flow/setup.tcl flow/$*.cfg.tcl constraints/$*.func.sdc $(VIEWS_$*)
FLOORPLAN_hqs_slice := flow/floorplan.tcl
FLOORPLAN_hqs_mcast := flow/floorplan.tcl
FLOORPLAN_hqs_top := flow/top_floorplan.tcl
CTS_hqs_slice := flow/cts.tcl
CTS_hqs_mcast := flow/cts.tcl
CTS_hqs_top := flow/top_cts.tcl
$(foreach block,$(PARTITIONS),$(eval ABSTRACT_$(block) := $(B)/$(block)/abstract/$(block).lef \
  $(foreach corner,$(CORNERS),$(B)/$(block)/abstract/$(block)_$(corner).lib)))
VIEWS_hqs_top := $(foreach block,$(PARTITIONS),$(ABSTRACT_$(block)))

# Targets: STAGE-LEVEL for one level's checkpoint, STAGE for every level
STAGE_FILES := synth:1_synth.v floorplan:2_1_floorplan.odb pdn:2_2_pdn.odb scan:2_floorplan.odb \
  global:3_1_global.odb stitch:3_2_stitch.odb place:3_place.odb cts:4_cts.odb grt:5_1_grt.odb \
  route:5_route.odb final:6_final.odb gds:6_final.gds views:abstract/views.done \
  picture:reports/3_place.png picture-final:reports/6_final.png equiv:eq_place/pass equiv-synth:eq_synth/pass
$(foreach level,$(LEVELS),$(foreach entry,$(STAGE_FILES),\
  $(eval $(word 1,$(subst :, ,$(entry)))-$(level): $(B)/$(level)/$(word 2,$(subst :, ,$(entry))))))

.PHONY: FORCE all synth place cts route final gds views eco equiv picture signoff handoff \
  $(addprefix handoff-,$(LEVELS)) \
  $(foreach entry,$(STAGE_FILES),$(addprefix $(word 1,$(subst :, ,$(entry)))-,$(LEVELS)))
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# hash FILES: rewrite the target only when the sums of the files, or the tool versions, change
hash = mkdir -p $(@D) && { sha256sum $(1) && $(2); } > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

# run LOG COMMAND: keep the log and show its end on failure. A lock keeps two make calls in one tree
# from running the same step at once.
run = mkdir -p $(B)/$*/logs && { flock 9 && { $(2) > $(B)/$*/logs/$(1).log 2>&1 || \
  { tail -n 40 $(B)/$*/logs/$(1).log; exit 1; }; }; } 9> $(B)/$*/logs/$(1).lock

layout = $(call run,$(1),env LEVEL=$* $(PNR) $(2))

all: gds views

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
views: $(addprefix views-,$(PARTITIONS))
equiv: $(addprefix equiv-,$(LEVELS))
picture: $(addprefix picture-,$(LEVELS)) $(addprefix picture-final-,$(LEVELS))

# Synthesis
$(B)/%/stamps/synth.sum: $$(RTL_$$*) FORCE
	@$(call hash,$(RTL_$*) constraints/$*.func.sdc tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(B)/%/1_synth.v: $(B)/%/stamps/synth.sum
	$(call run,1_synth,env RTL_FILES="$(RTL_$*)" BLOCKS="$(BLOCKS_$*)" $(SYNTH) $* $(B)/$*)

# Floorplan, power grid and scan flops
$(B)/%/stamps/floorplan.sum: $(B)/%/1_synth.v $$(VIEWS_$$*) FORCE
	@$(call hash,$< $(VIEWS_$*) $(FLOORPLAN_$*) $(wildcard flow/pins/$*.tcl) $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/2_1_floorplan.odb: $(B)/%/stamps/floorplan.sum
	$(call layout,2_1_floorplan,$(FLOORPLAN_$*))

$(B)/%/stamps/pdn.sum: $(B)/%/2_1_floorplan.odb FORCE
	@$(call hash,$< flow/pdn.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/2_2_pdn.odb: $(B)/%/stamps/pdn.sum
	$(call layout,2_2_pdn,flow/pdn.tcl)

$(B)/%/stamps/scan.sum: $(B)/%/2_2_pdn.odb FORCE
	@$(call hash,$< flow/scan_replace.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/2_floorplan.odb: $(B)/%/stamps/scan.sum
	$(call layout,2_3_scan_replace,flow/scan_replace.tcl)

# Placement, with the chains stitched after the first global placement
$(B)/%/stamps/global.sum: $(B)/%/2_floorplan.odb FORCE
	@$(call hash,$< flow/global_place.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/3_1_global.odb: $(B)/%/stamps/global.sum
	$(call layout,3_1_global,flow/global_place.tcl)

$(B)/%/stamps/stitch.sum: $(B)/%/3_1_global.odb FORCE
	@$(call hash,$< flow/scan_stitch.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/3_2_stitch.odb: $(B)/%/stamps/stitch.sum
	$(call layout,3_2_stitch,flow/scan_stitch.tcl)

$(B)/%/stamps/place.sum: $(B)/%/3_2_stitch.odb FORCE
	@$(call hash,$< flow/place.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/3_place.odb: $(B)/%/stamps/place.sum
	$(call layout,3_3_place,flow/place.tcl)

$(B)/%/3_place.def $(B)/%/3_place.v: $(B)/%/3_place.odb ;

# Clock tree, global route with repair, detailed route
TIMING_COMMON = flow/timing.tcl constraints/$*.shift.sdc $(wildcard $(FLOW_HOOKS)/*.tcl)

$(B)/%/stamps/cts.sum: $(B)/%/3_place.odb FORCE
	@$(call hash,$< $(CTS_$*) $(TIMING_COMMON) $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/4_cts.odb: $(B)/%/stamps/cts.sum
	$(call layout,4_cts,$(CTS_$*))

$(B)/%/stamps/grt.sum: $(B)/%/4_cts.odb FORCE
	@$(call hash,$< flow/global_route.tcl $(TIMING_COMMON) $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/5_1_grt.odb: $(B)/%/stamps/grt.sum
	$(call layout,5_1_grt,flow/global_route.tcl)

$(B)/%/stamps/route.sum: $(B)/%/5_1_grt.odb FORCE
	@$(call hash,$< flow/route.tcl $(TIMING_COMMON) $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/5_route.odb: $(B)/%/stamps/route.sum
	$(call layout,5_route,flow/route.tcl)

# Fill, netlist, DEF and parasitics
$(B)/%/stamps/final.sum: $(B)/%/5_route.odb FORCE
	@$(call hash,$< flow/final.tcl $(TIMING_COMMON) $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/6_final.odb: $(B)/%/stamps/final.sum
	$(call layout,6_final,flow/final.tcl)

$(B)/%/6_final.def $(B)/%/6_final.v $(foreach corner,$(CORNERS),$(B)/%/6_final.$(corner).spef): $(B)/%/6_final.odb ;

# GDS: the DEF streamed with the cells' layouts, and at the top with the partitions' own GDS. The
# kit's SRAMs have no layout.
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_hqs_top := $(foreach block,$(PARTITIONS),$(B)/$(block)/6_final.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeregfile_128x64 fakeram7_256x34 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef) $(foreach block,$(BLOCKS_$*),$(B)/$(block)/abstract/$(block).lef)

$(B)/%/6_final.gds: $(B)/%/6_final.def $$(GDS_BLOCKS_$$*)
	$(call run,6_gds_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(B)/$*/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(B)/$*)
	$(call run,6_gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS) $(GDS_BLOCKS_$*)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(B)/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# Partition views for the top from the routed partition, one session a corner
$(B)/%/stamps/views.sum: $(B)/%/6_final.odb FORCE
	@$(call hash,$< $(foreach corner,$(CORNERS),$(B)/$*/6_final.$(corner).spef) flow/views.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(B)/%/abstract/views.done: $(B)/%/stamps/views.sum
	@mkdir -p $(@D)
	$(foreach corner,$(CORNERS),$(call run,6_views_$(corner),env LEVEL=$* CORNER=$(corner) $(PNR) flow/views.tcl) &&) touch $@

$(foreach block,$(PARTITIONS),$(eval $(ABSTRACT_$(block)): $(B)/$(block)/abstract/views.done ;))

# Hand-off views of a level, gathered in build/handoff/LEVEL: GDS, abstract LEF, Liberty and SPEF for
# each corner, the netlist, the constraints of both modes, the pin map and the clock reports of
# check-clock-LEVEL. The flat timing reports go to build/handoff/flat, and MANIFEST.txt lists every
# file with its sum, the commit and the target that made it.
HANDOFF := $(B)/handoff

# The checks run inside the recipes, so that make -j starts them only on the finished layouts.
handoff: $(addprefix handoff-,$(LEVELS))
	$(MAKE) --no-print-directory check-flat
	rm -rf $(HANDOFF)/flat && mkdir -p $(HANDOFF)/flat
	cp $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat/$(mode).$(corner).log)) $(HANDOFF)/flat/
	python3 scripts/handoff_manifest.py $(HANDOFF)

# A view made from an earlier layout than the routed one stops the hand-off: the views stage recorded
# the sums of the database and parasitics that it read, and they must still match.
views_current = grep -E '^[0-9a-f]{64} ' $(B)/$*/stamps/views.sum | sha256sum --check --quiet

clock_reports = $(foreach clock,$(CHECK_CLOCKS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(CHECKS)/clock/$*.$(clock).$(mode).$(corner).log)))

$(addprefix handoff-,$(LEVELS)): handoff-%: $(B)/%/6_final.gds $(B)/%/abstract/views.done
	@$(views_current)
	$(MAKE) --no-print-directory check-clock-$*
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*/clock
	cp $(B)/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(B)/$*/6_final.v $(HANDOFF)/$*/$*.v
	cp $(B)/$*/abstract/$*.lef $(foreach corner,$(CORNERS),$(B)/$*/abstract/$*_$(corner).lib) $(HANDOFF)/$*/
	$(foreach corner,$(CORNERS),cp $(B)/$*/6_final.$(corner).spef $(HANDOFF)/$*/$*.$(corner).spef &&) true
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF)/$*/
	cp $(clock_reports) $(HANDOFF)/$*/clock/
	$(call run,pin_map,env LEVEL=$* OUT=$(HANDOFF)/$*/$*.pins.rst openroad -no_init -no_splash -exit scripts/pin_map.tcl)

# Functional ECO on the routed layouts of an earlier release, into build/eco
include eco/eco.mk

# Equivalence: the RTL against the synthesized netlist, and that against the placed one
$(B)/%/stamps/eq_synth.sum: $(B)/%/1_synth.v FORCE
	@$(call hash,$< $(RTL_$*) tools/equivalence.tcl,$(EQUIVALENCE_VERSION))

$(B)/%/eq_synth/pass: $(B)/%/stamps/eq_synth.sum
	$(call run,equiv_synth,env RTL_FILES="$(RTL_$*)" BLOCKS="$(BLOCKS_$*)" $(EQUIVALENCE) $* synth) && touch $@

$(B)/%/stamps/eq_place.sum: $(B)/%/3_place.odb FORCE
	@$(call hash,$(B)/$*/1_synth.v $(B)/$*/3_place.v $(RTL_$*) tools/equivalence.tcl,$(EQUIVALENCE_VERSION))

$(B)/%/eq_place/pass: $(B)/%/stamps/eq_place.sum $(B)/%/eq_synth/pass
	$(call run,equiv_place,env RTL_FILES="$(RTL_$*)" BLOCKS="$(BLOCKS_$*)" $(EQUIVALENCE) $* place) && touch $@

# Pictures of the placed and the final level
$(B)/%/reports/3_place.png: $(B)/%/3_place.def flow/picture.tcl
	$(call run,3_place_picture,env LEVEL=$* STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl)

$(B)/%/reports/6_final.png: $(B)/%/6_final.def flow/picture.tcl
	$(call run,6_final_picture,env LEVEL=$* STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl)

clean-%:
	rm -rf $(B)/$*

# The project's own checks of the targets
include scripts/checks.mk

# Sign-off: every level built to GDS, then one whole sign-off run at a time (partitions before the
# top, whose levels check reads their runs), the own checks and the hand-off views. Every step goes
# ahead when one before it fails, and the target fails if any did. RECORD=1 writes the figures to
# runs/signoff.csv.
SIGNOFF_CORES ?= 8
signoff: gds views
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(if $(RECORD),--record) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
