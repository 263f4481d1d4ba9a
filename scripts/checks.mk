# Checks of the targets that sign-off does not measure

include tools/checks.mk

CHECK_ROOT ?= $(or $(BUILD_ROOT),build)
CHECKS := $(CHECK_ROOT)/checks
CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
CHECK_OPENROAD = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECK_LEVELS := hqs_slice hqs_mcast hqs_top
CHECK_PARTITIONS := hqs_slice hqs_mcast
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
CHECK_SRAM_MODELS := $(sort $(wildcard models/fake*.v))

.PHONY: checks check-xreset check-xreset-netlist check-age-wrap check-channels check-flat check-cases power-shares power-breakdown \
  $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-cells-$(level) check-clock-$(level) check-pins-$(level)) \
  $(addprefix check-util-,$(CHECK_PARTITIONS))

checks: check-xreset check-age-wrap check-scan-hqs_top check-util-hqs_slice check-util-hqs_mcast check-channels \
  check-pins-hqs_slice check-pins-hqs_mcast check-pins-hqs_top \
  check-cells-hqs_top check-clock-hqs_slice check-clock-hqs_mcast check-clock-hqs_top check-flat

# check_log LOG COMMAND: runs a check into its log, shows the log and keeps the check's status
check_log = mkdir -p $(dir $(1)) && { $(2); } > $(1) 2>&1; status=$$?; $(CHECK_LOG_FILTER) $(1); exit $$status

# The newest netlist of a level
check_netlist = $(firstword $(wildcard $(CHECK_ROOT)/$(1)/6_final.v) $(CHECK_ROOT)/$(1)/3_place.v)

# Cell models for gate-level simulation
CHECK_CELLS ?= $(CHECKS)/cells/asap7_cells.v
comma := ,

$(CHECK_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --output $@ \
	  $(foreach flavour,R L SL,--lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
	    $(firstword $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))) \
	    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# Four-state reset: RTL, or the synthesized netlists with the cell models
XRESET_RTL := rtl/hqs_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/mcast/*.sv rtl/top/*.sv)) \
  rtl/hqs_top.sv $(sort $(wildcard models/*.v))
XRESET_NETLISTS = $(CHECK_CELLS) $(CHECK_SRAM_MODELS) \
  $(foreach level,hqs_slice hqs_mcast hqs_top,$(CHECK_ROOT)/$(level)/1_synth.v)
XRESET_TB := tests/xreset/xreset_tb.sv

# xreset NAME FILES SIMULATOR
define xreset
	@mkdir -p $(CHECKS)/xreset
	@printf '%s\n' $(2) $(XRESET_TB) > $(CHECKS)/xreset/$(1).f
	@$(call $(3),$(CHECKS)/xreset/$(1).f,tb) > $(CHECKS)/xreset/$(1).log 2>&1; status=$$?; \
	  grep -i 'xreset' $(CHECKS)/xreset/$(1).log; \
	  if [ $$status = 0 ] && grep -q '^XRESET PASS' $(CHECKS)/xreset/$(1).log; then \
	    echo "XRESET PASS $(1)"; \
	  else \
	    echo "XRESET FAIL $(1): simulator status $$status, log $(CHECKS)/xreset/$(1).log"; exit 1; \
	  fi
endef

check-xreset:
	$(call xreset,rtl,$(XRESET_RTL),RTL_SIM)

check-xreset-netlist: $(CHECK_CELLS)
	$(call xreset,netlist,$(XRESET_NETLISTS),NETLIST_SIM)

# The ONU shaper across a quarter of its time wrap: the testbench's run age_wrap, about four million
# cycles and too long for the sign-off runs. AGE_WRAP_RTL replaces the RTL files.
AGE_WRAP_RTL = $(XRESET_RTL)
AGE_WRAP_TB := $(addprefix tb/,hqs_model_pkg.sv hqs_traffic_pkg.sv hqs_ring_pkg.sv hqs_ops_pkg.sv hqs_ring_bfm.sv hqs_tb.sv)

check-age-wrap:
	@mkdir -p $(CHECKS)/age_wrap
	@printf '%s\n' $(AGE_WRAP_RTL) $(AGE_WRAP_TB) > $(CHECKS)/age_wrap/run.f
	@$(call BENCH_SIM,$(CHECKS)/age_wrap/run.f,hqs_tb,+test=age_wrap) > $(CHECKS)/age_wrap/run.log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && grep -q '^BENCH PASS' $(CHECKS)/age_wrap/run.log; then \
	    echo "AGE_WRAP PASS: $$(grep -c 'TAT written' $(CHECKS)/age_wrap/run.log) ONUs written at the quarter boundary, every one decided"; \
	  else \
	    echo "AGE_WRAP FAIL: simulator status $$status, $$(grep -m1 -E 'Error|ERROR|FAIL' $(CHECKS)/age_wrap/run.log), log $(CHECKS)/age_wrap/run.log"; exit 1; \
	  fi

# Power figures of the workload run: the SRAM ports' access shares and the register banks' load
# shares from the RTL, and the breakdown of each level's power from its last whole sign-off run
POWER_FIGURES := $(CHECK_ROOT)/power
power-shares: $(foreach level,$(CHECK_LEVELS),$(CHECK_ROOT)/$(level)/1_synth.v)
	@mkdir -p $(POWER_FIGURES)
	@printf '%s\n' $(abspath $(AGE_WRAP_RTL) $(AGE_WRAP_TB)) > $(POWER_FIGURES)/workload.f
	@$(call BENCH_VCD,$(POWER_FIGURES)/workload.f,hqs_tb,+test=workload +period_ns=1.25,$(POWER_FIGURES)/workload.vcd) \
	  > $(POWER_FIGURES)/workload.log 2>&1 && grep -q '^BENCH PASS' $(POWER_FIGURES)/workload.log || \
	  { echo "POWER FAIL: the workload run did not pass, log $(POWER_FIGURES)/workload.log"; exit 1; }
	@python3 scripts/power_shares.py $(POWER_FIGURES)/workload.vcd --sources $(POWER_FIGURES)/workload.f \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(CHECK_ROOT)/$(level)/1_synth.v) \
	  --sram $(POWER_FIGURES)/sram_shares.tsv --banks $(POWER_FIGURES)/bank_shares.tsv > $(POWER_FIGURES)/shares.txt; \
	  status=$$?; cat $(POWER_FIGURES)/shares.txt; rm -f $(POWER_FIGURES)/workload.vcd; exit $$status

SIGNOFF_RUNS ?= $(CHECK_ROOT)/signoff
power-breakdown:
	@mkdir -p $(POWER_FIGURES)
	python3 scripts/power_breakdown.py $(SIGNOFF_RUNS)/hqs_slice > $(POWER_FIGURES)/hqs_slice.txt
	python3 scripts/power_breakdown.py $(SIGNOFF_RUNS)/hqs_mcast > $(POWER_FIGURES)/hqs_mcast.txt
	python3 scripts/power_breakdown.py $(SIGNOFF_RUNS)/hqs_top --partition hqs_slice=$(SIGNOFF_RUNS)/hqs_slice \
	  --partition hqs_mcast=$(SIGNOFF_RUNS)/hqs_mcast > $(POWER_FIGURES)/hqs_top.txt
	@cat $(foreach level,$(CHECK_LEVELS),$(POWER_FIGURES)/$(level).txt)

# Scan shift through every chain of the stitched netlist. SCAN_NETLISTS and SCAN_CHAINS replace the
# level's own files, the level's netlist last.
SCAN_LEVELS_hqs_slice := hqs_slice
SCAN_LEVELS_hqs_mcast := hqs_mcast
SCAN_LEVELS_hqs_top := hqs_slice hqs_mcast hqs_top
scan_netlists = $(or $(SCAN_NETLISTS),$(foreach level,$(SCAN_LEVELS_$*),$(call check_netlist,$(level))))
scan_chains = $(or $(SCAN_CHAINS),$(foreach level,$(SCAN_LEVELS_$*),--chains $(level)=$(CHECK_ROOT)/$(level)/scan_chains.txt))

$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%: $(CHECK_CELLS)
	@python3 scripts/scan_shift.py bench --level $* --workdir $(CHECKS)/scan/$* \
	  --netlist $(lastword $(scan_netlists)) $(scan_chains) \
	  $(CHECK_CELLS) $(CHECK_SRAM_MODELS) $(scan_netlists)
	@$(call NETLIST_SIM,$(CHECKS)/scan/$*/files.f,scan_tb) > $(CHECKS)/scan/$*/sim.log 2>&1; \
	  echo $$? > $(CHECKS)/scan/$*/status
	@python3 scripts/scan_shift.py judge --level $* --workdir $(CHECKS)/scan/$* \
	  --netlist "$(scan_netlists)" --log $(CHECKS)/scan/$*/sim.log --status $(CHECKS)/scan/$*/status

# Utilization of each partition
$(addprefix check-util-,$(CHECK_PARTITIONS)): check-util-%:
	@$(call check_log,$(CHECKS)/util/$*.log,env LEVEL=$* $(CHECK_OPENROAD) scripts/check_utilization.tcl)

# Pins of each level where its list in flow/pins/ puts them
$(addprefix check-pins-,$(CHECK_LEVELS)): check-pins-%:
	@$(call check_log,$(CHECKS)/pins/$*.log,python3 scripts/pin_positions.py $(CHECK_ROOT)/$*/6_final.def --check flow/pins/$*.tcl)

# Plain channels between the top's partitions
check-channels:
	@$(call check_log,$(CHECKS)/channels.log,$(CHECK_OPENROAD) scripts/check_channels.tcl)

# Hold-repair area, SLVT share, cell and SRAM counts. CELLS_DEFS (--def LEVEL=FILE) replaces a level's DEF.
$(addprefix check-cells-,$(CHECK_LEVELS)): check-cells-%:
	@python3 scripts/check_cells.py --level $* --build-root $(CHECK_ROOT) $(CELLS_DEFS) \
	  $(foreach flavour,R L SL,--lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach sram,fakeregfile_128x64 fakeram7_256x34 fakeram_256x64 fakeram7_256x32,--lef $(CHECK_PLATFORM)/lef/$(sram).lef)

# Clock insertion delay and skew of each clock in each mode and corner, each in a session of its own
CHECK_CLOCKS := clk ring_clk
$(addprefix check-clock-,$(CHECK_LEVELS)): check-clock-%:
	@status=0; for clock in $(CHECK_CLOCKS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  ( $(call check_log,$(CHECKS)/clock/$*.$$clock.$$mode.$$corner.log,env LEVEL=$* CORNER=$$corner MODE=$$mode CLOCK=$$clock \
	    $(FLAT_TIMING) scripts/check_clock.tcl) ) || status=1; \
	done; done; done; exit $$status

# Flat setup and hold in both modes at both corners
check-flat:
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  ( $(call check_log,$(CHECKS)/flat/$$mode.$$corner.log,env LEVEL=hqs_top CORNER=$$corner MODE=$$mode $(FLAT_TIMING) scripts/check_flat.tcl) ) \
	    || status=1; \
	done; done; exit $$status

# Each check on the bad inputs of tests/cases, where it must fail, and on a good one where there is one
CASES := tests/cases
CASE_LOGS := $(CHECKS)/cases

# expect NAME VERDICT COMMAND: the case's log must hold the verdict line
define expect
	@mkdir -p $(CASE_LOGS)
	@$(3) > $(CASE_LOGS)/$(1).log 2>&1; \
	  if grep -q '$(2)' $(CASE_LOGS)/$(1).log; then \
	    echo "case $(1): $$(grep '$(2)' $(CASE_LOGS)/$(1).log | tail -n 1)"; \
	  else \
	    echo "case $(1): no line '$(2)' in $(CASE_LOGS)/$(1).log"; exit 1; \
	  fi
endef

case_make = $(MAKE) --no-print-directory -f scripts/checks.mk CHECKS=$(CASE_LOGS) CHECK_CELLS=$(CHECK_CELLS)
# case_timing PARTITION_NETLIST TOP_NETLIST SCRIPT
case_timing = env NETLISTS="$(CASES)/timing/$(1) $(CASES)/timing/$(2)" SDC=$(CASES)/timing/top.sdc \
  SPEFS=". $(CASES)/timing/top.spef u_slice0 $(CASES)/timing/part.spef u_slice1 $(CASES)/timing/part.spef" \
  PARTITION_INSTANCES="u_slice0 hqs_slice u_slice1 hqs_slice" LEVEL=hqs_top CORNER=SS MODE=func \
  $(FLAT_TIMING) scripts/$(3).tcl
case_pins = env LEVEL=hqs_top CLOCKS=clk DEF=$(CASES)/pins/$(1).def OUT=$(CASE_LOGS)/pins_$(1).rst \
  $(CHECK_OPENROAD) scripts/pin_map.tcl
case_channels = env DEF=$(CASES)/channels/$(1).def MACRO_LEFS="$(CASES)/channels/hqs_slice.lef $(CASES)/channels/hqs_mcast.lef" \
  $(CHECK_OPENROAD) scripts/check_channels.tcl

check-cases: $(CHECK_CELLS)
	$(call expect,pins_other_level,PINS FAIL,python3 scripts/pin_positions.py $(CHECK_ROOT)/hqs_mcast/6_final.def \
	  --check flow/pins/hqs_slice.tcl)
	$(call expect,xreset_x_source,XRESET FAIL,$(case_make) check-xreset XRESET_RTL=$(CASES)/xreset/x_source_top.sv)
	$(call expect,scan_good,SCAN PASS,$(case_make) check-scan-hqs_mcast \
	  SCAN_NETLISTS=$(CASES)/scan/good.v SCAN_CHAINS=--chains=hqs_mcast=$(CASES)/scan/chains.txt)
	$(call expect,scan_broken_chain,SCAN FAIL hqs_mcast: 1 of 3,$(case_make) check-scan-hqs_mcast \
	  SCAN_NETLISTS=$(CASES)/scan/broken_chain.v SCAN_CHAINS=--chains=hqs_mcast=$(CASES)/scan/chains.txt)
	$(call expect,util_good,UTILIZATION PASS,env LEVEL=hqs_mcast TARGET=52 DEF=$(CASES)/util/good.def \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl)
	$(call expect,util_dense,UTILIZATION FAIL hqs_mcast: 81,env LEVEL=hqs_mcast TARGET=52 DEF=$(CASES)/util/dense.def \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl)
	$(call expect,util_wide_good,UTILIZATION PASS,env LEVEL=hqs_slice TARGET=54 DEF=$(CASES)/util/wide_good.def \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl)
	$(call expect,util_wide_over,UTILIZATION FAIL hqs_slice: 55.6,env LEVEL=hqs_slice TARGET=54 DEF=$(CASES)/util/wide_over.def \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl)
	@mkdir -p $(CASE_LOGS)/age_wrap
	@sed 's/age\[age_onu\]\[1\]/age[age_onu] == 2'"'"'d3/' rtl/slice/hqs_slice_onu_state.sv > $(CASE_LOGS)/age_wrap/third_quarter.sv
	$(call expect,age_wrap_third_quarter,AGE_WRAP FAIL,$(case_make) check-age-wrap \
	  AGE_WRAP_RTL="$(filter-out rtl/slice/hqs_slice_onu_state.sv,$(XRESET_RTL)) $(CASE_LOGS)/age_wrap/third_quarter.sv")
	$(call expect,channels_good,CHANNELS PASS,$(call case_channels,good))
	$(call expect,channels_wide,CHANNELS FAIL hqs_top: 3 of 3,$(call case_channels,wide_channel))
	$(call expect,cells_good,CELLS PASS,$(case_make) check-cells-hqs_slice CELLS_DEFS=--def=hqs_slice=$(CASES)/cells/good.def)
	$(call expect,cells_slvt,CELLS FAIL hqs_slice: hqs_slice SLVT,$(case_make) check-cells-hqs_slice \
	  CELLS_DEFS=--def=hqs_slice=$(CASES)/cells/slvt.def)
	$(call expect,cells_hold,CELLS FAIL hqs_slice: hqs_slice hold-repair,$(case_make) check-cells-hqs_slice \
	  CELLS_DEFS=--def=hqs_slice=$(CASES)/cells/hold.def)
	$(call expect,cells_srams,CELLS FAIL hqs_slice: hqs_slice has 5 SRAMs,$(case_make) check-cells-hqs_slice \
	  CELLS_DEFS=--def=hqs_slice=$(CASES)/cells/srams.def)
	$(call expect,clock_good,CLOCK PASS,$(call case_timing,part.v,top.v,check_clock))
	$(call expect,clock_late,CLOCK FAIL hqs_top: clk in func at SS$(comma) u_slice1 insertion,$(call case_timing,part.v,top_late_clock.v,check_clock))
	$(call expect,flat_good,FLAT PASS,$(call case_timing,part.v,top.v,check_flat))
	$(call expect,flat_slow,FLAT FAIL hqs_top: func at SS$(comma) setup WNS -,$(call case_timing,part_slow.v,top.v,check_flat))
	$(call expect,pins_good,PINMAP PASS,$(call case_pins,good))
	$(call expect,pins_off_edge,PINMAP FAIL hqs_top: 1 of 6 signal pins off every edge,$(call case_pins,off_edge))
	@echo "CASES PASS: every check failed on its bad inputs and passed on its good ones"
