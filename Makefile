PARTITION := spgemm_partition
TOP := spgemm_top
BUILD := build
P := $(BUILD)/$(PARTITION)
T := $(BUILD)/$(TOP)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

include tools/tools.mk
-include model/model.mk

.PHONY: all ci ci-parts ci-function ci-early check-divider picture signoff ci-flow early early-inputs synth-partition floorplan-partition place-partition \
	check-partition targets-partition ir-partition equiv-partition synth-top floorplan-top place-top \
	check-top targets-top FORCE
.DELETE_ON_ERROR:

all: place-partition place-top

# LIBRARIES
# Slow corner, RVT first, then LVT and SLVT; the memories' views come last,
# because the first library sets the time unit.
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
CELL_LIBS_typical := $(subst _SS_,_TT_,$(CELL_LIBS))
CELL_LIBS_fast := $(subst _SS_,_FF_,$(CELL_LIBS))
CELL_LIBS_slow := $(CELL_LIBS)

# SOURCES
# Only committed files are built, packages first.
PARTITION_FILES := $(shell git ls-files 'rtl/common/*.sv' 'rtl/partition/*.sv')
TOP_FILES := $(shell git ls-files 'rtl/common/*.sv' 'rtl/top/*.sv')
PARTITION_RTL ?= rtl/spgemm_pkg.sv $(filter %_pkg.sv,$(PARTITION_FILES)) $(filter-out %_pkg.sv,$(PARTITION_FILES))
TOP_RTL ?= rtl/spgemm_pkg.sv $(filter %_pkg.sv,$(TOP_FILES)) $(filter-out %_pkg.sv,$(TOP_FILES))
PARTITION_SDC := constraints/$(PARTITION).func.sdc
TOP_SDC := constraints/$(TOP).func.sdc
PARTITION_CONSTRAINTS := $(wildcard constraints/$(PARTITION).*.sdc)
TOP_CONSTRAINTS := $(wildcard constraints/$(TOP).*.sdc)
# The shared scripts that the layout stages source. Scripts of the views,
# the readback and the picture are inputs of their own targets only, so
# that a change to them rebuilds no layout.
FLOW_LIBRARY := $(addprefix flow/lib/,corners.tcl extract.tcl final.tcl parasitics.tcl pins.tcl port_hold.tcl route.tcl scan.tcl)

# CONTENT STAMPS
# A stamp holds the hash of its inputs' contents and settings, and is
# rewritten only when that changes, so that a stage runs again when what it
# reads has changed, not when a file was merely touched.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# LATER STAGES AND CHECKS
# Included here, because they read the settings above.
-include flow/partition.mk
-include flow/top.mk
-include tests/scan/scan.mk
-include flow/flat.mk
-include flow/figures.mk
-include flow/views.mk

# PARTITION
$(P)/synth/inputs.sha: FORCE
	$(call stamp,$(PARTITION_RTL) tools/synth.tcl tools/tools.mk $(PARTITION_CONSTRAINTS),$(SYNTH_VERSION) $(CELL_LIBS) $(MACRO_LIBS))

$(P)/synth/synth.v: $(P)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,$(PARTITION),$(PARTITION_RTL),$(PARTITION_SDC),$(CELL_LIBS),$(MACRO_LIBS),$(@D))

$(P)/floorplan/inputs.sha: $(P)/synth/synth.v FORCE
	$(call stamp,$< flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/floorplan.tcl $(FLOW_LIBRARY) $(PARTITION_CONSTRAINTS),$(LAYOUT_SETTINGS))

$(P)/floorplan/floorplan.odb: $(P)/floorplan/inputs.sha
	FLOW_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' FLOW_RESULTS=$(@D) FLOW_NETLIST=$(P)/synth/synth.v \
	FLOW_SDC='$(PARTITION_SDC)' $(call layout,flow/$(PARTITION)/floorplan.tcl,$(@D)/floorplan.log)

$(P)/place/inputs.sha: $(P)/floorplan/floorplan.odb FORCE
	$(call stamp,$(P)/floorplan/floorplan.def flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/place.tcl flow/$(PARTITION)/scan.tcl $(FLOW_LIBRARY) $(PARTITION_CONSTRAINTS),$(LAYOUT_SETTINGS))

$(P)/place/place.odb: $(P)/place/inputs.sha
	FLOW_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' FLOW_RESULTS=$(@D) FLOW_FLOORPLAN=$(P)/floorplan/floorplan.odb \
	FLOW_SDC='$(PARTITION_SDC)' $(call layout,flow/$(PARTITION)/place.tcl,$(@D)/place.log)

$(P)/place/checked: $(P)/place/place.odb $(wildcard flow/check/*.tcl)
	FLOW_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' FLOW_RESULTS=$(@D) FLOW_PLACED=$< FLOW_BLOCK=$(PARTITION) \
	FLOW_SDC='$(PARTITION_SDC)' $(call layout,flow/check/placed.tcl,$(@D)/checked.log)
	tail -1 $(@D)/checked.log | tee $@

$(P)/place/targets: $(P)/place/place.odb flow/check/targets.tcl flow/check/targets_$(PARTITION).tcl
	FLOW_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' FLOW_RESULTS=$(@D) FLOW_DEF=$(P)/place/place.def FLOW_BLOCK=$(PARTITION) \
	$(call layout,flow/check/targets.tcl,$(@D)/targets.log)
	tail -1 $(@D)/targets.log | tee $@

# Static drop of the placed partition, fed at its M6 pins alone.
$(P)/place/ir.rpt: $(P)/place/place.odb flow/$(PARTITION)/ir.tcl
	FLOW_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' FLOW_RESULTS=$(@D) FLOW_PLACED=$< \
	FLOW_SDC='$(PARTITION_SDC)' $(call layout,flow/$(PARTITION)/ir.tcl,$(@D)/ir.log)
	grep -A8 'IR report' $(@D)/ir.log > $@

# EQUIVALENCE
# The placed netlist is proved equal to the RTL in two steps. The RTL is
# proved against the synthesized netlist, guided by the synthesis stages, and
# the synthesized netlist against the placed one register by register, with
# scan held off and the chain outputs taken off both.
# $(call take_off_port,PORT,NETLIST,OUT FILE) fails if any of the port is left.
take_off_port = perl -0pe 's/,\s*$(1)\s*\)\s*;/);/; s/\n[ \t]*$(1),[ \t]*\n/\n/; \
	s/\n[ \t]*output[ \t]*(\[[^]]*\])?[ \t]*$(1)[ \t]*;/\n/g; s/\n[ \t]*assign[ \t]+$(1)\b[^;]*;/\n/g; \
	s/\([ \t]*$(1)(\[\d+\])?[ \t]*\)/()/g' $(2) > $(3) && ! grep -qw '$(1)' $(3)
EQUIV_RESETS := rst_n: 0$(comma) ring_rst_n: 0

$(P)/equiv/rtl/passed: $(P)/synth/synth.v $(PARTITION_RTL) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call reference,$(PARTITION),$(PARTITION_RTL),$(MACRO_LIBS),$(@D)/in/ref.v,)
	cp $(P)/synth/synth.v $(@D)/in/synth.v
	cp -r $(P)/synth/stages $(@D)/in/stages
	$(call rtl_equivalence_job,$(PARTITION),in/ref.v,in/synth.v,in/stages,$(CELL_LIBS) $(MACRO_LIBS),clk ring_clk,$(EQUIV_RESETS),200,$(@D)/job.yaml)
	$(call prove,$(@D),equiv.out)
	tail -1 $(@D)/equiv.out | tee $@

$(P)/equiv/layout/passed: $(P)/place/place.odb $(P)/synth/synth.v tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call take_off_port,scan_out,$(P)/synth/synth.v,$(@D)/in/synth.v)
	$(call take_off_port,scan_out,$(P)/place/place.v,$(@D)/in/place.v)
	$(call netlist_equivalence_job,$(PARTITION),in/synth.v,in/place.v,$(CELL_LIBS) $(MACRO_LIBS),clk ring_clk,scan_en: 0,60,$(@D)/job.yaml)
	$(call prove,$(@D),equiv.out)
	tail -1 $(@D)/equiv.out | tee $@

$(P)/equiv/passed: $(P)/equiv/rtl/passed $(P)/equiv/layout/passed
	cat $^ > $@

synth-partition: $(P)/synth/synth.v
floorplan-partition: $(P)/floorplan/floorplan.odb
place-partition: $(P)/place/place.odb
check-partition: $(P)/place/checked
targets-partition: $(P)/place/targets
ir-partition: $(P)/place/ir.rpt
equiv-partition: $(P)/equiv/passed

# TOP
# The top reads the routed partition's layout and timing views.
PARTITION_VIEWS := $(VIEWS)/$(PARTITION).lef $(VIEWS)/$(PARTITION)_slow.lib

$(T)/synth/inputs.sha: $(VIEWS)/$(PARTITION).lef FORCE
	$(call stamp,$(TOP_RTL) $(VIEWS)/$(PARTITION)_slow.lib tools/synth.tcl tools/tools.mk $(TOP_CONSTRAINTS),$(SYNTH_VERSION) $(CELL_LIBS))

$(T)/synth/synth.v: $(T)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(CELL_LIBS),$(VIEWS)/$(PARTITION)_slow.lib,$(@D))

$(T)/floorplan/inputs.sha: $(T)/synth/synth.v FORCE
	$(call stamp,$< $(PARTITION_VIEWS) flow/$(TOP)/setup.tcl $(wildcard tools/hooks/$(TOP).tcl) flow/$(TOP)/floorplan.tcl $(FLOW_LIBRARY) $(TOP_CONSTRAINTS),$(LAYOUT_SETTINGS))

$(T)/floorplan/floorplan.odb: $(T)/floorplan/inputs.sha
	FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef \
	FLOW_RESULTS=$(@D) FLOW_NETLIST=$(T)/synth/synth.v \
	$(call layout,flow/$(TOP)/floorplan.tcl,$(@D)/floorplan.log)

$(T)/place/inputs.sha: $(T)/floorplan/floorplan.odb FORCE
	$(call stamp,$(T)/floorplan/floorplan.def $(PARTITION_VIEWS) flow/$(TOP)/setup.tcl $(wildcard tools/hooks/$(TOP).tcl) flow/$(TOP)/place.tcl flow/$(TOP)/scan.tcl $(FLOW_LIBRARY) $(TOP_CONSTRAINTS),$(LAYOUT_SETTINGS))

$(T)/place/place.odb: $(T)/place/inputs.sha
	FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef \
	FLOW_RESULTS=$(@D) FLOW_FLOORPLAN=$(T)/floorplan/floorplan.odb FLOW_SDC='$(TOP_SDC)' \
	$(call layout,flow/$(TOP)/place.tcl,$(@D)/place.log)

$(T)/place/checked: $(T)/place/place.odb $(wildcard flow/check/*.tcl)
	FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef \
	FLOW_RESULTS=$(@D) FLOW_PLACED=$< FLOW_BLOCK=$(TOP) FLOW_SDC='$(TOP_SDC)' \
	$(call layout,flow/check/placed.tcl,$(@D)/checked.log)
	tail -1 $(@D)/checked.log | tee $@

$(T)/place/targets: $(T)/place/place.odb flow/check/targets.tcl flow/check/targets_$(TOP).tcl
	FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef \
	FLOW_RESULTS=$(@D) FLOW_DEF=$(T)/place/place.def FLOW_BLOCK=$(TOP) \
	$(call layout,flow/check/targets.tcl,$(@D)/targets.log)
	tail -1 $(@D)/targets.log | tee $@

synth-top: $(T)/synth/synth.v
floorplan-top: $(T)/floorplan/floorplan.odb
place-top: $(T)/place/place.odb
check-top: $(T)/place/checked
targets-top: $(T)/place/targets

# CONTINUOUS INTEGRATION
# The partition through global placement, held to its constraints, a legal
# layout and the floorplan and scan targets. The CI entry adds the
# equivalence proof of the placed netlist (equiv-partition).
ci-flow: check-partition targets-partition

# EARLY SIGN-OFF
# Each level's constraints and taps on its placed layout; the top reads the
# routed partition's views.
$(P)/place/place.def: $(P)/place/place.odb ;
$(T)/place/place.def: $(T)/place/place.odb ;

early-inputs: $(P)/place/place.def $(T)/place/place.def

early: early-inputs
	signoff run signoff/$(PARTITION).toml --early $(P)/place/place.def
	signoff run signoff/$(TOP).toml --early $(T)/place/place.def -D partition=$(VIEWS)

FORCE:

# SHIFT DIVIDER
# Phase order, spacing, duty and the rest state of the four shift clocks.
DIVIDER_FILES := rtl/common/spgemm_reset_sync.sv rtl/common/spgemm_clock_gate.sv models/ICGx1_ASAP7_75t_R.v \
	rtl/top/spgemm_shift_divider.sv tests/divider/shift_divider_tb.sv

$(BUILD)/divider/passed: $(DIVIDER_FILES)
	@mkdir -p $(@D)
	realpath $(DIVIDER_FILES) > $(@D)/files.f
	$(call simulate,$(@D)/files.f,shift_divider_tb,1,$(@D)/divider.log)
	grep -q '^DIVIDER PASS' $(@D)/divider.log
	grep '^DIVIDER' $(@D)/divider.log | tee $@

check-divider: $(BUILD)/divider/passed

# CI ENTRY
# Testbench, mutants and design rules at both levels, the partition through
# global placement with its checks and equivalence proof, the constraints of
# both levels in every mode, and the divider's own check.
CI_ONLY := lock,design,bench,mutants,coverage

# The sign-off command's function checks run beside the partition's flow
# and the early sign-off, each part's output kept together.
ci:
	$(MAKE) -j 3 --output-sync=target ci-parts

ci-parts: ci-function ci-flow equiv-partition ci-early check-divider

ci-function:
	signoff run signoff/$(PARTITION).toml -j 12 --only $(CI_ONLY) --out $(BUILD)/ci/$(PARTITION)
	signoff run signoff/$(TOP).toml -j 12 --only $(CI_ONLY) --out $(BUILD)/ci/$(TOP)

ci-early: $(P)/place/place.def $(T)/synth/synth.v
	signoff run signoff/$(PARTITION).toml -j 4 --early $(P)/place/place.def --out $(BUILD)/ci/$(PARTITION).early
	signoff run signoff/$(TOP).toml -j 4 --early $(T)/synth/synth.v -D partition=$(VIEWS) --out $(BUILD)/ci/$(TOP).early

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks. All steps run, and the target fails if any
# of them failed.
OWN_CHECKS := check-divider check-scan-partition check-scan-top check-scan-capture check-scan-cases check-xprop check-xprop-cases \
	check-scan-partition-delays check-scan-top-delays check-scan-delay-cases check-scan-capture-delays check-scan-capture-delay-cases \
	check-flat check-flat-clocks check-flat-cases check-stagger check-stagger-cases check-figures-partition check-figures-top \
	check-figures-cases check-ir check-ir-cases check-scan-inert check-scan-inert-cases check-constraints-top \
	check-constraints-cases

# The partition's sign-off runs beside the top's flow, and the own checks
# beside the top's sign-off. The IR check takes the activity of the
# partition's sign-off. Each step records its exit status, and the target
# fails if any step failed. SIGNOFF_FLAGS=--record writes each level's
# main figures to runs/signoff.csv, which every later whole run compares
# with; SIGNOFF_FLAGS=--release applies the release bars. The sign-off
# command takes only one of the two in a run.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := $(BUILD)/signoff/status
.PHONY: signoff signoff-partition-run signoff-top-run own-checks-run

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	-@$(MAKE) -k -j 3 signoff-top-run own-checks-run
	@for step in partition top own; do \
	  test -f $(SIGNOFF_STATUS)/$$step || { echo "SIGNOFF STEP $$step did not run"; exit 1; }; \
	done; \
	grep -H . $(SIGNOFF_STATUS)/*; ! grep -qv '^0$$' $(SIGNOFF_STATUS)/*

signoff-partition-run: final-partition
	@signoff run signoff/$(PARTITION).toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/partition > $(BUILD)/signoff/partition.log 2>&1; \
	echo $$? > $(SIGNOFF_STATUS)/partition; tail -3 $(BUILD)/signoff/partition.log

signoff-top-run: signoff-partition-run final-top
	@signoff run signoff/$(TOP).toml -j 12 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top > $(BUILD)/signoff/top.log 2>&1; \
	echo $$? > $(SIGNOFF_STATUS)/top; tail -3 $(BUILD)/signoff/top.log

own-checks-run: signoff-partition-run final-top
	@$(MAKE) -k -j 1 $(OWN_CHECKS) > $(BUILD)/signoff/own.log 2>&1; \
	echo $$? > $(SIGNOFF_STATUS)/own; grep -h "PASS\|FAIL" $(BUILD)/signoff/own.log | tail -40

# PICTURE
# doc/engine.png, the routed engine for the README, and doc/layout.png, the
# routed partition, are made here and committed. Cells are drawn only at
# 0.25 um a pixel or finer, so the top is drawn at that resolution with the
# partition's picture placed into each instance, and then scaled down.
picture_run = PICTURE_DEF=$(1) PICTURE_LEFS='$(2)' PICTURE_RESOLUTION=0.25 PICTURE_PNG=$(3) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(3).log 2>&1

picture: $(P)/final/final.def $(T)/final/final.def $(VIEWS)/$(PARTITION).lef
	@mkdir -p $(BUILD)/picture
	$(call picture_run,$(P)/final/final.def,,$(BUILD)/picture/partition.png)
	$(call picture_run,$(T)/final/final.def,$(VIEWS)/$(PARTITION).lef,$(BUILD)/picture/top.png)
	cp $(BUILD)/picture/partition.png doc/layout.png
	python3 flow/lib/picture_top.py $(T)/final/final.def $(BUILD)/picture/top.png $(P)/final/final.def \
	$(BUILD)/picture/partition.png 0.25 900 doc/engine.png
