# PARTITION CLOCK TREE, ROUTE AND HAND-OFF
# Each stage keeps its database and a DEF under $(P)/STAGE and starts from the
# database of the stage before. Functional and shift mode are timed together,
# at the slow and the fast corner.
.PHONY: cts-partition route-partition final-partition views-partition gds-partition

PYTHON_EXE ?= python3
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PARTITION_SHIFT_SDC := constraints/$(PARTITION).shift.sdc
PARTITION_FLOW := flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/corners.tcl $(FLOW_LIBRARY) $(PARTITION_CONSTRAINTS)
partition_layout_env = FLOW_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' FLOW_LIBS_FAST='$(CELL_LIBS_fast) $(MACRO_LIBS)' \
	FLOW_SDC='$(PARTITION_SDC)' FLOW_SHIFT_SDC='$(PARTITION_SHIFT_SDC)' FLOW_CASE_PORTS=scan_en \
	FLOW_CTS_OPTIONS='$(CTS_OPTIONS_$(PARTITION))'

# CLOCK TREE
$(P)/cts/inputs.sha: $(P)/place/place.odb FORCE
	$(call stamp,$(P)/place/place.def flow/$(PARTITION)/cts.tcl $(PARTITION_FLOW),$(LAYOUT_SETTINGS) $(CTS_OPTIONS_$(PARTITION)))

$(P)/cts/cts.odb: $(P)/cts/inputs.sha
	$(partition_layout_env) FLOW_RESULTS=$(@D) FLOW_PLACED=$(P)/place/place.odb \
	$(call layout,flow/$(PARTITION)/cts.tcl,$(@D)/cts.log)

# ROUTE
# The script stops after global routing if that overflows or misses timing.
$(P)/route/inputs.sha: $(P)/cts/cts.odb FORCE
	$(call stamp,$(P)/cts/cts.def flow/$(PARTITION)/route.tcl $(PARTITION_FLOW),$(LAYOUT_SETTINGS))

$(P)/route/route.odb: $(P)/route/inputs.sha
	$(partition_layout_env) FLOW_RESULTS=$(@D) FLOW_CTS=$(P)/cts/cts.odb \
	$(call layout,flow/$(PARTITION)/route.tcl,$(@D)/route.log)

# FINAL
# Fill, then the DEF, netlist, parasitics and constraints of the routed block.
$(P)/final/inputs.sha: $(P)/route/route.odb FORCE
	$(call stamp,$(P)/route/route.def flow/$(PARTITION)/final.tcl $(PARTITION_FLOW),$(LAYOUT_SETTINGS))

$(P)/final/final.odb: $(P)/final/inputs.sha
	$(partition_layout_env) FLOW_RESULTS=$(@D) FLOW_ROUTED=$(P)/route/route.odb \
	$(call layout,flow/$(PARTITION)/final.tcl,$(@D)/final.log)

$(P)/cts/cts.def: $(P)/cts/cts.odb ;
$(P)/route/route.def: $(P)/route/route.odb ;
$(P)/final/final.def $(P)/final/final.v $(P)/final/final.spef $(P)/final/final.sdc: $(P)/final/final.odb ;

# GDS
# The cells' layouts are merged into the streamed DEF. The memories have no
# layout in the kit and stay empty cells.
# Like the stages, the GDS and the views below run again when the content
# of their inputs changes, not their dates.
$(P)/final/gds.sha: $(P)/final/final.odb FORCE
	$(call stamp,$(P)/final/final.def flow/lib/gds.py,$(MACRO_LEFS))

$(P)/final/final.gds: $(P)/final/gds.sha
	$(PYTHON_EXE) flow/lib/gds.py $(P)/final/final.def $@ $(foreach lef,$(MACRO_LEFS),--lef $(lef)) > $(@D)/gds.log 2>&1 \
	|| { tail -20 $(@D)/gds.log; exit 1; }

# VIEWS
# The hand-off views of the routed block: the layout view and one timing view
# a corner, each in a session of its own, beside copies of its GDS, netlist,
# parasitics and constraints. The timing views are written without the
# ports' driving cell, which would count into every arc.
VIEWS := $(P)/views
$(VIEWS)/inputs.sha: $(P)/final/final.odb FORCE
	$(call stamp,$(P)/final/final.def $(P)/final/final.spef flow/$(PARTITION)/abstract.tcl $(PARTITION_FLOW),$(LAYOUT_SETTINGS))

$(VIEWS)/$(PARTITION).lef: $(VIEWS)/inputs.sha
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' constraints/$(PARTITION).ports.sdc > $(@D)/views.ports.sdc
	sed -e 's|constraints/$(PARTITION).ports.sdc|$(@D)/views.ports.sdc|' $(PARTITION_SDC) > $(@D)/views.sdc
	$(foreach corner,typical fast slow,FLOW_LIBS='$(CELL_LIBS_$(corner)) $(MACRO_LIBS)' FLOW_RESULTS=$(@D) \
	FLOW_PLACED=$(P)/final/final.odb FLOW_SPEF=$(P)/final/final.spef FLOW_CORNER=$(corner) FLOW_SDC=$(@D)/views.sdc \
	$(call layout,flow/$(PARTITION)/abstract.tcl,$(@D)/views_$(corner).log) &&) true

$(VIEWS)/$(PARTITION)_slow.lib $(VIEWS)/$(PARTITION)_fast.lib $(VIEWS)/$(PARTITION)_typical.lib: $(VIEWS)/$(PARTITION).lef ;

$(VIEWS)/$(PARTITION).gds: $(P)/final/final.gds
	cp $< $@
$(VIEWS)/$(PARTITION).v: $(P)/final/final.v
	cp $< $@
$(VIEWS)/$(PARTITION).spef: $(P)/final/final.spef
	cp $< $@
$(VIEWS)/$(PARTITION).sdc: $(P)/final/final.sdc
	cp $< $@

HANDOFF := $(foreach ext,lef gds v spef sdc,$(VIEWS)/$(PARTITION).$(ext))

cts-partition: $(P)/cts/cts.odb
route-partition: $(P)/route/route.odb
gds-partition: $(P)/final/final.gds
views-partition: $(HANDOFF)
final-partition: $(P)/final/final.def $(HANDOFF)
