# TOP CLOCK TREE, ROUTE AND GDS
# Each stage keeps its database and a DEF under $(T)/STAGE.
.PHONY: cts-top shift-top groute-top route-top eco-top eco-shift-top final-top

TOP_LAYOUT_LIBS = $(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib
TOP_FLOW := flow/$(TOP)/setup.tcl flow/$(TOP)/corners.tcl $(FLOW_LIBRARY) $(TOP_CONSTRAINTS)
top_layout_env = FLOW_LIBS='$(TOP_LAYOUT_LIBS)' FLOW_LIBS_FAST='$(CELL_LIBS_fast) $(VIEWS)/$(PARTITION)_fast.lib' \
	FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef FLOW_SDC='$(TOP_SDC)' FLOW_CASE_PORTS='scan_en test_mode'

$(T)/cts/inputs.sha: $(T)/place/place.odb FORCE
	$(call stamp,$(T)/place/place.def $(PARTITION_VIEWS) flow/$(TOP)/cts.tcl flow/$(TOP)/restitch.tcl $(TOP_FLOW),$(LAYOUT_SETTINGS) $(CTS_OPTIONS_$(TOP)))

$(T)/cts/cts.odb: $(T)/cts/inputs.sha
	$(top_layout_env) FLOW_RESULTS=$(@D) FLOW_PLACED=$(T)/place/place.odb FLOW_CTS_OPTIONS='$(CTS_OPTIONS_$(TOP))' \
	$(call layout,flow/$(TOP)/cts.tcl,$(@D)/cts.log)

# SHIFT HOLD
# Hold in shift mode is repaired in a session of its own, with the shift
# constraints alone.
$(T)/shift/inputs.sha: $(T)/cts/cts.odb FORCE
	$(call stamp,$(T)/cts/cts.def $(PARTITION_VIEWS) flow/$(TOP)/shift.tcl $(TOP_FLOW),$(LAYOUT_SETTINGS) $(CTS_OPTIONS_$(TOP)))

$(T)/shift/shift.odb: $(T)/shift/inputs.sha
	$(top_layout_env) FLOW_SDC=constraints/$(TOP).shift.sdc FLOW_RESULTS=$(@D) FLOW_CTS=$(T)/cts/cts.odb \
	FLOW_CTS_OPTIONS='$(CTS_OPTIONS_$(TOP))' \
	$(call layout,flow/$(TOP)/shift.tcl,$(@D)/shift.log)

$(T)/groute/inputs.sha: $(T)/shift/shift.odb FORCE
	$(call stamp,$(T)/shift/shift.def $(PARTITION_VIEWS) flow/$(TOP)/route.tcl flow/$(TOP)/balance.tcl $(TOP_FLOW),$(LAYOUT_SETTINGS))

$(T)/groute/groute.odb: $(T)/groute/inputs.sha
	$(top_layout_env) FLOW_RESULTS=$(@D) FLOW_CTS=$(T)/shift/shift.odb \
	$(call layout,flow/$(TOP)/route.tcl,$(@D)/groute.log)

# DETAILED ROUTE
# The script stops unless the global route is free of overflow and nearly
# meets timing.
$(T)/route/inputs.sha: $(T)/groute/groute.odb FORCE
	$(call stamp,$(T)/groute/groute.def $(T)/groute/groute.guide flow/$(TOP)/droute.tcl flow/$(TOP)/balance_routed.tcl $(TOP_FLOW),$(LAYOUT_SETTINGS))

$(T)/route/route.odb: $(T)/route/inputs.sha
	$(top_layout_env) FLOW_RESULTS=$(@D) FLOW_GROUTE=$(T)/groute/groute.odb FLOW_GUIDES=$(T)/groute/groute.guide \
	$(call layout,flow/$(TOP)/droute.tcl,$(@D)/route.log)

# ECO
# Repair on extracted wires, routed again in place.
$(T)/eco/inputs.sha: $(T)/route/route.odb FORCE
	$(call stamp,$(T)/route/route.def flow/$(TOP)/eco.tcl tools/hooks/eco.tcl $(TOP_FLOW),$(LAYOUT_SETTINGS) modes=func,shift)

$(T)/eco/eco.odb: $(T)/eco/inputs.sha
	$(top_layout_env) FLOW_SHIFT_SDC=constraints/$(TOP).shift.sdc FLOW_RESULTS=$(@D) FLOW_ROUTED=$(T)/route/route.odb \
	$(call layout,flow/$(TOP)/eco.tcl,$(@D)/eco.log)

# SHIFT HOLD AT THE PORTS
# Shift mode again, at the slow corner alone, on sign-off's extraction.
$(T)/eco_shift/inputs.sha: $(T)/eco/eco.odb FORCE
	$(call stamp,$(T)/eco/eco.def flow/$(TOP)/eco_shift.tcl $(TOP_FLOW),$(LAYOUT_SETTINGS))

$(T)/eco_shift/eco_shift.odb: $(T)/eco_shift/inputs.sha
	$(top_layout_env) FLOW_SDC=constraints/$(TOP).shift.sdc FLOW_RESULTS=$(@D) FLOW_ROUTED=$(T)/eco/eco.odb \
	$(call layout,flow/$(TOP)/eco_shift.tcl,$(@D)/eco_shift.log)

# FINAL
$(T)/final/inputs.sha: $(T)/eco_shift/eco_shift.odb FORCE
	$(call stamp,$(T)/eco_shift/eco_shift.def flow/$(TOP)/final.tcl $(TOP_FLOW),$(LAYOUT_SETTINGS))

$(T)/final/final.odb: $(T)/final/inputs.sha
	$(top_layout_env) FLOW_RESULTS=$(@D) FLOW_ROUTED=$(T)/eco_shift/eco_shift.odb \
	$(call layout,flow/$(TOP)/final.tcl,$(@D)/final.log)

# GDS
# The partitions' own GDS goes in beside the cells' layouts.
$(T)/final/gds.sha: $(T)/final/final.odb $(VIEWS)/$(PARTITION).gds FORCE
	$(call stamp,$(T)/final/final.def $(VIEWS)/$(PARTITION).gds $(VIEWS)/$(PARTITION).lef flow/lib/gds.py,)

$(T)/final/final.gds: $(T)/final/gds.sha
	$(PYTHON_EXE) flow/lib/gds.py $(T)/final/final.def $@ --lef $(VIEWS)/$(PARTITION).lef --block $(VIEWS)/$(PARTITION).gds \
	> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(T)/cts/cts.def: $(T)/cts/cts.odb ;
$(T)/shift/shift.def: $(T)/shift/shift.odb ;
$(T)/groute/groute.def $(T)/groute/groute.guide: $(T)/groute/groute.odb ;
$(T)/route/route.def: $(T)/route/route.odb ;
$(T)/eco/eco.def: $(T)/eco/eco.odb ;
$(T)/eco_shift/eco_shift.def: $(T)/eco_shift/eco_shift.odb ;
$(T)/final/final.def $(T)/final/final.v $(T)/final/final.spef: $(T)/final/final.odb ;

cts-top: $(T)/cts/cts.odb
shift-top: $(T)/shift/shift.odb
groute-top: $(T)/groute/groute.odb
route-top: $(T)/route/route.odb
eco-top: $(T)/eco/eco.odb
eco-shift-top: $(T)/eco_shift/eco_shift.odb
final-top: $(T)/final/final.def $(T)/final/final.gds

# CLOCK ARRIVALS BY GROUP
# The top's registers by group, each column's link registers against the
# partitions' registers behind their pins, and the lockup latches, on one
# stage's database (CLOCK_STAGE), in both modes at the typical and slow
# corners.
CLOCK_STAGE ?= cts
CLOCK_CORNERS := typical slow
CLOCK_GROUP_LOGS := $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(T)/$(CLOCK_STAGE)/clock_groups_$(mode)_$(corner).log))

# $(call clock_groups_run,CORNER,MODE)
clock_groups_run = FLOW_LIBS='$(CELL_LIBS_$(1)) $(VIEWS)/$(PARTITION)_$(1).lib' FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef \
	FLOW_RESULTS=$(T)/$(CLOCK_STAGE) FLOW_BLOCK=$(TOP) FLOW_DB=$(T)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb \
	FLOW_GUIDES='$(wildcard $(T)/$(CLOCK_STAGE)/$(CLOCK_STAGE).guide)' FLOW_SPEF='$(wildcard $(T)/$(CLOCK_STAGE)/$(CLOCK_STAGE).spef)' \
	FLOW_SDC=constraints/$(TOP).$(2).sdc \
	FLOW_CORNER=$(1) FLOW_MODE=$(2) $(call layout,flow/check/clock_groups.tcl,$(T)/$(CLOCK_STAGE)/clock_groups_$(2)_$(1).log)

.PHONY: clock-groups-top
$(CLOCK_GROUP_LOGS): FORCE
	@$(call clock_groups_run,$(lastword $(subst _, ,$(basename $(@F)))),$(word 3,$(subst _, ,$(basename $(@F)))))

clock-groups-top: $(CLOCK_GROUP_LOGS)
	@grep -h '^CLOCK GROUPS' $^

# CONSTRAINTS OF THE ROUTED TOP
# Each mode's constraints on the top's final database: every query finds
# what it names, and check_setup finds no unconstrained endpoint, unclocked
# register, bad generated clock or loop. The cases add a query that matches
# nothing and drop ring_clk, and each must fail with its own message.
CONSTRAINT_MODES := func shift capture
CONSTRAINT_CASES := unmatched_query dropped_clock
CONSTRAINT_CASE_TEXT_unmatched_query := matches.nothing
CONSTRAINT_CASE_TEXT_dropped_clock := unclocked besides.unread

# $(call routed_constraints,MODE,SDC FILES,LOG)
routed_constraints = mkdir -p $(dir $(3)) && FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' \
	FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef FLOW_RESULTS=$(dir $(3)) FLOW_DB=$(T)/final/final.odb FLOW_BLOCK=$(TOP) \
	FLOW_MODE=$(1) FLOW_SDC='$(2)' $(call layout,flow/check/routed_constraints.tcl,$(3))

.PHONY: check-constraints-top check-constraints-cases
check-constraints-top: $(T)/final/final.odb
	@failed=0; $(foreach mode,$(CONSTRAINT_MODES),( $(call routed_constraints,$(mode),constraints/$(TOP).$(mode).sdc,$(T)/constraints/$(mode).log) ) \
	>/dev/null 2>&1 || failed=1; grep -h '^PASS\|^FAIL' $(T)/constraints/$(mode).log || { echo "FAIL $(mode): no verdict"; failed=1; };) exit $$failed

check-constraints-cases: $(T)/final/final.odb
	@$(foreach case,$(CONSTRAINT_CASES),if ( $(call routed_constraints,func,constraints/$(TOP).func.sdc tests/cases/$(case).sdc,\
	$(T)/constraints/cases/$(case).log) ) >/dev/null 2>&1; then echo "FAIL case $(case) passed"; exit 1; fi; \
	$(foreach text,$(CONSTRAINT_CASE_TEXT_$(case)),grep -q '^FAIL .*$(text)' $(T)/constraints/cases/$(case).log \
	|| { echo "FAIL case $(case) failed without '$(text)'"; exit 1; };) \
	grep -h '^FAIL' $(T)/constraints/cases/$(case).log | head -2 | sed 's/^/$(case): /';) \
	echo "CONSTRAINT CASES PASS: a query that matches nothing and a dropped clock failed"
