# HAND-OFF VIEWS
# The partition's layout and timing views come from views-partition.
# TOP_FINAL may name another run's final stage of the top, which is then
# only read.
.PHONY: views views-top views-readback

TOP_VIEWS := $(T)/views
TOP_FINAL ?= $(T)/final
VIEW_CORNERS := typical fast slow
VIEW_MODES := func shift capture
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# $(call view_libs,LEVEL,CORNER)
view_libs = $(CELL_LIBS_$(2)) $(if $(filter $(TOP),$(1)),$(VIEWS)/$(PARTITION)_$(2).lib,$(MACRO_LIBS))
# $(call view_env,LEVEL,FINAL STAGE,OUT DIR)
view_env = FLOW_BLOCK=$(1) FLOW_LIBS='$(call view_libs,$(1),slow)' FLOW_LIBS_FAST='$(call view_libs,$(1),fast)' \
	FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef FLOW_FINAL=$(2)/final.odb FLOW_SPEF=$(2)/final.spef FLOW_RESULTS=$(3)

# The written constraints must stand alone. The library name of the
# driving cell is dropped, so that the cell is found at every corner.
# $(call mode_sdc,LEVEL,FINAL STAGE,MODE,OUT FILE)
mode_sdc = $(call view_env,$(1),$(2),$(dir $(4))) FLOW_MODE=$(3) \
	$(call layout,flow/lib/mode_sdc.tcl,$(dir $(4))$(3)_sdc.log) \
	&& sed -i -E 's/ -library [^ ]+//' $(4) \
	&& ! grep -nE '/opt|/var|^[[:space:]]*source[[:space:]]' $(4)

# PARTITION
$(VIEWS)/$(PARTITION).logic.v: $(P)/final/final.odb flow/lib/netlists.tcl
	@mkdir -p $(@D)
	$(call view_env,$(PARTITION),$(P)/final,$(@D)) $(call layout,flow/lib/netlists.tcl,$(@D)/netlists.log)
$(VIEWS)/$(PARTITION).physical.v: $(VIEWS)/$(PARTITION).logic.v ;

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(PARTITION).$(mode).sdc): $(VIEWS)/$(PARTITION).%.sdc: \
	$(P)/final/final.odb $(P)/final/final.spef flow/lib/mode_sdc.tcl $(PARTITION_CONSTRAINTS)
	@mkdir -p $(@D)
	$(call mode_sdc,$(PARTITION),$(P)/final,$*,$@)

PARTITION_HANDOFF := views-partition $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(PARTITION)_$(corner).lib) \
	$(VIEWS)/$(PARTITION).logic.v $(VIEWS)/$(PARTITION).physical.v \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(PARTITION).$(mode).sdc)

# TOP LAYOUT VIEW AND NETLISTS
$(TOP_VIEWS)/$(TOP).lef: $(TOP_FINAL)/final.odb $(VIEWS)/$(PARTITION).lef flow/$(TOP)/abstract.tcl
	@mkdir -p $(@D)
	$(call view_env,$(TOP),$(TOP_FINAL),$(@D)) $(call layout,flow/$(TOP)/abstract.tcl,$(@D)/abstract.log)

$(TOP_VIEWS)/$(TOP).logic.v: $(TOP_FINAL)/final.odb $(VIEWS)/$(PARTITION).lef flow/lib/netlists.tcl
	@mkdir -p $(@D)
	$(call view_env,$(TOP),$(TOP_FINAL),$(@D)) $(call layout,flow/lib/netlists.tcl,$(@D)/netlists.log)
$(TOP_VIEWS)/$(TOP).physical.v: $(TOP_VIEWS)/$(TOP).logic.v ;

# TOP CONSTRAINTS
# The partition's timing views are written with its LEF, which the rules
# below name in their place: the LEF is written last and would make them
# look older than it.
$(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/$(TOP).$(mode).sdc): $(TOP_VIEWS)/$(TOP).%.sdc: \
	$(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef $(VIEWS)/$(PARTITION).lef flow/lib/mode_sdc.tcl $(TOP_CONSTRAINTS)
	@mkdir -p $(@D)
	$(call mode_sdc,$(TOP),$(TOP_FINAL),$*,$@)

# TOP TIMING VIEWS
# One session a corner, without the ports' driving cell. Functional mode
# gives the main view of each corner, which also serves capture, where the
# clock multiplexers pass clk as they do in functional mode. Shift mode
# gets a view of its own, because there the scan ports and shift_en are
# timed against clk through the shift divider: at SS the hold time of
# scan_in[0] is 23 ps through the functional clock path and 968 ps
# through the divider, so one view cannot hold both.
TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)
TOP_SHIFT_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_shift_$(corner).lib)

$(TOP_VIEWS)/views.ports.sdc: constraints/$(TOP).ports.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@
$(TOP_VIEWS)/views.func.sdc $(TOP_VIEWS)/views.shift.sdc: $(TOP_VIEWS)/views.%.sdc: $(TOP_VIEWS)/views.ports.sdc $(TOP_CONSTRAINTS)
	sed -e 's|constraints/$(TOP).ports.sdc|$(@D)/views.ports.sdc|' constraints/$(TOP).$*.sdc > $@

$(TOP_VIEW_LIBS): $(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef \
	$(VIEWS)/$(PARTITION).lef $(TOP_VIEWS)/views.func.sdc $(TOP_VIEWS)/views.shift.sdc flow/lib/timing_view.tcl
	$(call view_env,$(TOP),$(TOP_FINAL),$(@D)) FLOW_LIBS='$(call view_libs,$(TOP),$*)' FLOW_CORNER=$* FLOW_MODES='func shift' \
	$(call layout,flow/lib/timing_view.tcl,$(@D)/views_$*.log)
$(TOP_SHIFT_VIEW_LIBS): $(TOP_VIEWS)/$(TOP)_shift_%.lib: $(TOP_VIEWS)/$(TOP)_%.lib ;

# TOP COPIES
# The top's GDS already holds the partitions' own. The extraction has one
# model for every corner, so one SPEF serves them all.
$(TOP_VIEWS)/$(TOP).gds: $(TOP_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(TOP_VIEWS)/$(TOP).spef: $(TOP_FINAL)/final.spef
	@mkdir -p $(@D)
	cp $< $@

TOP_HANDOFF := $(foreach ext,lef gds spef logic.v physical.v,$(TOP_VIEWS)/$(TOP).$(ext)) $(TOP_VIEW_LIBS) $(TOP_SHIFT_VIEW_LIBS) \
	$(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/$(TOP).$(mode).sdc)

views-top: $(TOP_HANDOFF)
views: $(PARTITION_HANDOFF) views-top

# READBACK
# Each view read back in a fresh session: the layout views in the layout
# tool, and the timing views in the open timer, one corner and mode a
# session, from the logic netlist, the SPEF and the written constraints
# alone. The report puts the final stage's figures beside them.
READBACK := $(BUILD)/views/readback
READBACK_CASES := $(foreach corner,slow fast,$(foreach mode,$(VIEW_MODES),$(corner)_$(mode)))
READBACK_LOGS := $(foreach level,$(PARTITION) $(TOP),$(READBACK)/$(level).lef.log \
	$(READBACK)/$(level).gds.log $(READBACK)/$(level).netlist.log \
	$(foreach case,$(READBACK_CASES),$(READBACK)/$(level).$(case).log))

# $(call readback_timing,LEVEL,VIEW DIR,LEFS,CORNER,MODE,LOG); the top's
# shift mode checks the pins of its shift view.
readback_view = $(2)/$(1)_$(if $(and $(filter $(TOP),$(1)),$(filter shift,$(3))),shift_)$(4).lib
readback_timing = FLOW_BLOCK=$(1) FLOW_LEFS='$(PLATFORM_LEFS) $(3)' FLOW_LIBS='$(call view_libs,$(1),$(4))' \
	FLOW_NETLIST=$(2)/$(1).logic.v FLOW_VIEW_LIB=$(call readback_view,$(1),$(2),$(5),$(4)) FLOW_SPEF=$(2)/$(1).spef \
	FLOW_SDC=$(2)/$(1).$(5).sdc FLOW_CORNER=$(4) FLOW_MODE=$(5) \
	openroad -no_splash -threads $(THREADS) -exit flow/lib/readback_timing.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }

$(READBACK)/$(PARTITION).lef.log: $(VIEWS)/$(PARTITION).lef flow/lib/readback_lef.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=$(PARTITION) FLOW_LEFS='$(firstword $(PLATFORM_LEFS)) $<' $(call layout,flow/lib/readback_lef.tcl,$@)
$(READBACK)/$(TOP).lef.log: $(TOP_VIEWS)/$(TOP).lef flow/lib/readback_lef.tcl
	@mkdir -p $(@D)
	FLOW_BLOCK=$(TOP) FLOW_LEFS='$(firstword $(PLATFORM_LEFS)) $<' $(call layout,flow/lib/readback_lef.tcl,$@)

# The GDS in KLayout, against the LEF's outline, and the netlist with
# physical cells linked against the LEF views alone.
# $(call readback_gds,LEVEL,VIEW DIR,LOG)
readback_gds = $(PYTHON_EXE) flow/lib/readback_gds.py $(2)/$(1).gds $(1) $(2)/$(1).lef > $(3) 2>&1 || { tail -5 $(3); exit 1; }
# $(call readback_netlist,LEVEL,NETLIST,MACRO LEFS,LOG)
readback_netlist = FLOW_BLOCK=$(1) FLOW_LEFS='$(PLATFORM_LEFS) $(3)' FLOW_NETLIST=$(2) \
	$(call layout,flow/lib/readback_netlist.tcl,$(4))

$(READBACK)/$(PARTITION).gds.log: $(VIEWS)/$(PARTITION).gds $(VIEWS)/$(PARTITION).lef flow/lib/readback_gds.py
	@mkdir -p $(@D)
	$(call readback_gds,$(PARTITION),$(VIEWS),$@)
$(READBACK)/$(TOP).gds.log: $(TOP_VIEWS)/$(TOP).gds $(TOP_VIEWS)/$(TOP).lef flow/lib/readback_gds.py
	@mkdir -p $(@D)
	$(call readback_gds,$(TOP),$(TOP_VIEWS),$@)
$(READBACK)/$(PARTITION).netlist.log: $(VIEWS)/$(PARTITION).physical.v flow/lib/readback_netlist.tcl
	@mkdir -p $(@D)
	$(call readback_netlist,$(PARTITION),$<,$(MACRO_LEFS),$@)
$(READBACK)/$(TOP).netlist.log: $(TOP_VIEWS)/$(TOP).physical.v $(VIEWS)/$(PARTITION).lef flow/lib/readback_netlist.tcl
	@mkdir -p $(@D)
	$(call readback_netlist,$(TOP),$<,$(VIEWS)/$(PARTITION).lef,$@)

$(READBACK)/$(PARTITION).%.log: $(PARTITION_HANDOFF) flow/lib/readback_timing.tcl
	@mkdir -p $(@D)
	$(call readback_timing,$(PARTITION),$(VIEWS),$(MACRO_LEFS),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)
$(READBACK)/$(TOP).%.log: $(TOP_HANDOFF) flow/lib/readback_timing.tcl
	@mkdir -p $(@D)
	$(call readback_timing,$(TOP),$(TOP_VIEWS),$(VIEWS)/$(PARTITION).lef,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

# The report fails where the two netlists of a level disagree on their
# logic instances, or where a Liberty view lacks a port of its netlist.
$(READBACK)/report.txt: $(READBACK_LOGS) flow/lib/readback_report.awk
	{ grep -h '^READBACK' $(READBACK_LOGS); grep -h '^FIGURES final' $(P)/final/final.log $(TOP_FINAL)/final.log; } > $@.tmp
	awk -f flow/lib/readback_report.awk $@.tmp
	mv $@.tmp $@
	cat $@

views-readback: $(READBACK)/report.txt views-readback-cases

# Bad inputs: a LEF whose outline is 0.2 um wider than the GDS, and a
# physical netlist with one cell's VDD pin left open.
READBACK_CASES_DIR := $(READBACK)/cases
.PHONY: views-readback-cases
views-readback-cases: $(PARTITION_HANDOFF)
	@mkdir -p $(READBACK_CASES_DIR)
	cp $(VIEWS)/$(PARTITION).gds $(READBACK_CASES_DIR)/
	tclsh tests/cases/widen_lef.tcl $(VIEWS)/$(PARTITION).lef $(READBACK_CASES_DIR)/$(PARTITION).lef 0.2
	@$(call expect_fail,wide_lef,$(call readback_gds,$(PARTITION),$(READBACK_CASES_DIR),$(READBACK_CASES_DIR)/wide_lef.log),readback $(PARTITION): the GDS outline,$(READBACK_CASES_DIR)/wide_lef.log,$(READBACK_CASES_DIR))
	tclsh tests/cases/open_supply.tcl $(VIEWS)/$(PARTITION).physical.v $(READBACK_CASES_DIR)/$(PARTITION).physical.v VDD
	@$(call expect_fail,open_supply,$(call readback_netlist,$(PARTITION),$(READBACK_CASES_DIR)/$(PARTITION).physical.v,$(MACRO_LEFS),$(READBACK_CASES_DIR)/open_supply.log),readback $(PARTITION): the physical netlist,$(READBACK_CASES_DIR)/open_supply.log,$(READBACK_CASES_DIR))
