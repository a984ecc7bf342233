# FLAT TIMING AND SHIFT PHASE STAGGER
# The top's netlist is timed with the eight partition copies in it, each with
# the partition's own parasitics, one corner a session. Both checks read the
# routed top's netlist and parasitics by default. Before the top is routed,
# FLAT_TOP_DB and STAGGER_TOP_DB name a database of the top, whose netlist is
# written out and whose own wires are estimated from its global routes
# (FLAT_TOP_WIRES) or its placement (STAGGER_TOP_WIRES).
.PHONY: check-flat check-flat-cases check-stagger check-stagger-cases check-flat-clocks

FLAT := $(BUILD)/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_TOP_NETLIST ?= $(T)/final/final.v
FLAT_TOP_SPEF ?= $(T)/final/final.spef
FLAT_TOP_WIRES ?= global_routing
STAGGER_TOP_NETLIST ?= $(T)/final/final.v
STAGGER_TOP_SPEF ?= $(T)/final/final.spef
STAGGER_TOP_WIRES ?= placement
FLAT_SETTINGS := flow/check/flat_design.tcl signoff/$(TOP).limits.toml $(wildcard constraints/$(TOP).*.sdc)

# $(call flat_session,SCRIPT,MODE,CORNER,SDC FILES,TOP NETLIST,TOP SPEF,PARTITION SPEF,RESULTS,LOG)
flat_session = mkdir -p $(8) && FLOW_LIBS='$(CELL_LIBS_$(3)) $(MACRO_LIBS)' FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_SDC='$(4)' \
	FLOW_TOP_NETLIST=$(5) FLOW_TOP_SPEF=$(6) FLOW_PARTITION_NETLIST=$(VIEWS)/$(PARTITION).v FLOW_PARTITION_SPEF=$(7) \
	FLOW_LIMITS=signoff/$(TOP).limits.toml FLOW_RESULTS=$(8) $(call layout,$(1),$(9))

# $(call flat_stamp,TOP NETLIST,TOP SPEF)
flat_stamp = $(call stamp,$(1) $(2) $(VIEWS)/$(PARTITION).v $(VIEWS)/$(PARTITION).spef,$(1) $(2) \
	$(CELL_LIBS_slow) $(CELL_LIBS_fast) $(MACRO_LIBS) $(LAYOUT_VERSION))

# $(call top_from_database,DATABASE,WIRES,OUT DIR)
top_from_database = FLOW_LIBS='$(TOP_LAYOUT_LIBS)' FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef FLOW_RESULTS=$(3) \
	FLOW_TOP_DB=$(1) FLOW_TOP_WIRES=$(2) $(call layout,flow/check/flat_top.tcl,$(3)/top.log)

# TOP FROM A DATABASE
ifdef FLAT_TOP_DB
FLAT_TOP_NETLIST := $(FLAT)/top/$(TOP).v
FLAT_TOP_SPEF := $(FLAT)/top/$(TOP).spef
FLAT_TOP_FILES := $(FLAT)/top/$(TOP).v

$(FLAT)/top/inputs.sha: FORCE
	$(call stamp,$(FLAT_TOP_DB) flow/check/flat_top.tcl,$(FLAT_TOP_DB) $(FLAT_TOP_WIRES) $(LAYOUT_VERSION))

$(FLAT)/top/$(TOP).v: $(FLAT)/top/inputs.sha
	$(call top_from_database,$(FLAT_TOP_DB),$(FLAT_TOP_WIRES),$(@D))

$(FLAT)/top/$(TOP).spef: $(FLAT)/top/$(TOP).v ;
endif

ifdef STAGGER_TOP_DB
STAGGER_TOP_NETLIST := $(FLAT)/stagger_top/$(TOP).v
STAGGER_TOP_SPEF := $(FLAT)/stagger_top/$(TOP).spef
STAGGER_TOP_FILES := $(FLAT)/stagger_top/$(TOP).v

$(FLAT)/stagger_top/inputs.sha: FORCE
	$(call stamp,$(STAGGER_TOP_DB) flow/check/flat_top.tcl,$(STAGGER_TOP_DB) $(STAGGER_TOP_WIRES) $(LAYOUT_VERSION))

$(FLAT)/stagger_top/$(TOP).v: $(FLAT)/stagger_top/inputs.sha
	$(call top_from_database,$(STAGGER_TOP_DB),$(STAGGER_TOP_WIRES),$(@D))

$(FLAT)/stagger_top/$(TOP).spef: $(FLAT)/stagger_top/$(TOP).v ;
endif

# FLAT TIMING
# Setup and hold in every mode at both corners, with the worst paths across
# partition boundaries. A report that misses timing is kept, and the check
# fails on its FAIL lines.
$(FLAT)/timing/inputs.sha: $(FLAT_TOP_FILES) FORCE
	$(call flat_stamp,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF))

$(FLAT)/timing/flat_%.rpt: $(FLAT)/timing/inputs.sha flow/check/flat.tcl $(FLAT_SETTINGS)
	$(call flat_session,flow/check/flat.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(VIEWS)/$(PARTITION).spef,$(@D),$(@D)/flat_$*.log)

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/timing/flat_$(mode)_$(corner).rpt))

check-flat: $(FLAT_REPORTS)
	@for report in $^; do grep -q '^FLAT ' $$report || { echo "FAIL no summary in $$report"; exit 1; }; done
	@grep -h '^FLAT ' $^
	@! grep -h '^FAIL ' $^

# CLOCK ARRIVALS ACROSS THE LEVELS
# Each partition copy's registers against the top's, in functional mode at the
# slow corner, within the top tree's skew bound.
$(FLAT)/clocks/inputs.sha: $(FLAT_TOP_FILES) FORCE
	$(call flat_stamp,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF))

$(FLAT)/clocks/clocks_slow.rpt: $(FLAT)/clocks/inputs.sha flow/check/flat_clocks.tcl $(FLAT_SETTINGS)
	$(call flat_session,flow/check/flat_clocks.tcl,func,slow,constraints/$(TOP).func.sdc,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(VIEWS)/$(PARTITION).spef,$(@D),$(@D)/clocks_slow.log)

$(FLAT)/clocks/clocks_slow.rpt check-flat-cases: export FLOW_CTS_OPTIONS = $(CTS_OPTIONS_$(TOP))

check-flat-clocks: $(FLAT)/clocks/clocks_slow.rpt
	@grep -q '^CLOCKS ' $< || { echo "FAIL no summary in $<"; exit 1; }
	@grep -h '^CLOCKS ' $<
	@! grep -h '^FAIL ' $<

# SHIFT PHASE STAGGER
# The arrival of each shift phase at its flops, in shift mode at both corners.
$(FLAT)/stagger/inputs.sha: $(STAGGER_TOP_FILES) FORCE
	$(call flat_stamp,$(STAGGER_TOP_NETLIST),$(STAGGER_TOP_SPEF))

$(FLAT)/stagger/stagger_%.rpt: $(FLAT)/stagger/inputs.sha flow/check/stagger.tcl $(FLAT_SETTINGS)
	$(call flat_session,flow/check/stagger.tcl,shift,$*,constraints/$(TOP).shift.sdc,$(STAGGER_TOP_NETLIST),$(STAGGER_TOP_SPEF),$(VIEWS)/$(PARTITION).spef,$(@D),$(@D)/stagger_$*.log)

STAGGER_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(FLAT)/stagger/stagger_$(corner).rpt)

check-stagger: $(STAGGER_REPORTS)
	@for report in $^; do grep -q '^STAGGER ' $$report || { echo "FAIL no verdict in $$report"; exit 1; }; done
	@grep -h '^PHASE \|^SPACING \|^STAGGER ' $^
	@! grep -h '^FAIL ' $^

# BAD INPUTS
# Flat timing must fail on a partition SPEF with one net renamed and on a top
# SPEF that is missing; the stagger check on a shift phase moved one clk cycle
# early; the clock check on one partition's clock pin reached 100 ps late;
# flat timing on a port delay counted from a clock that reaches no register
# of the top. Each case passes only on the failure it expects.
check-flat-cases: $(FLAT_TOP_FILES)
	@mkdir -p $(FLAT)/cases/renamed $(FLAT)/cases/missing
	tclsh tests/cases/rename_spef_net.tcl $(VIEWS)/$(PARTITION).spef $(FLAT)/cases/renamed/$(PARTITION).spef dn_valid
	$(call flat_session,flow/check/flat.tcl,func,slow,constraints/$(TOP).func.sdc,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT)/cases/renamed/$(PARTITION).spef,$(FLAT)/cases/renamed,$(FLAT)/cases/renamed/flat.log)
	grep '^FAIL func slow: [0-9]* unannotated nets' $(FLAT)/cases/renamed/flat_func_slow.rpt
	if ( $(call flat_session,flow/check/flat.tcl,func,slow,constraints/$(TOP).func.sdc,$(FLAT_TOP_NETLIST),$(FLAT)/cases/missing/$(TOP).spef,$(VIEWS)/$(PARTITION).spef,$(FLAT)/cases/missing,$(FLAT)/cases/missing/flat.log) ); then \
	echo "flat timing passed without the top's SPEF"; exit 1; fi
	grep '^FAIL unread file $(FLAT)/cases/missing/$(TOP).spef' $(FLAT)/cases/missing/flat.log
	$(call flat_session,flow/check/flat_clocks.tcl,func,slow,constraints/$(TOP).func.sdc tests/cases/partition_clock_late.sdc,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(VIEWS)/$(PARTITION).spef,$(FLAT)/cases/clocks,$(FLAT)/cases/clocks/clocks.log)
	grep '^FAIL func slow: u_part3 registers on clk +[0-9.]* ps from the top.s, over ' $(FLAT)/cases/clocks/clocks_slow.rpt
	$(call flat_session,flow/check/flat.tcl,func,slow,constraints/$(TOP).func.sdc tests/cases/partition_only_clock.sdc,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(VIEWS)/$(PARTITION).spef,$(FLAT)/cases/reference,$(FLAT)/cases/reference/flat.log)
	grep '^FAIL func slow: no register of the top on part3_clk ' $(FLAT)/cases/reference/flat_func_slow.rpt

check-stagger-cases: $(STAGGER_TOP_FILES)
	$(call flat_session,flow/check/stagger.tcl,shift,slow,constraints/$(TOP).shift.sdc tests/cases/shift_phase_early.sdc,$(STAGGER_TOP_NETLIST),$(STAGGER_TOP_SPEF),$(VIEWS)/$(PARTITION).spef,$(FLAT)/cases/stagger,$(FLAT)/cases/stagger/stagger.log)
	grep '^FAIL slow: shift_clk0 to shift_clk1 ' $(FLAT)/cases/stagger/stagger_slow.rpt
	grep '^FAIL slow: shift_clk1 to shift_clk2 ' $(FLAT)/cases/stagger/stagger_slow.rpt

# SCAN INERTNESS
# The proof behind the false paths through the partitions' scan pins in the
# functional and capture constraints: with scan_en low, the partition's scan
# inputs reach no register, and at the top the partitions' scan outputs reach
# only held scan inputs, partition scan inputs and the scan_out ports. It must
# fail on a partition netlist whose first scan flop takes scan_in[1] as data.
.PHONY: check-scan-inert check-scan-inert-cases
SCAN_INERT := $(BUILD)/scan_inert
SCAN_INERT_PARTITION_NETLIST ?= $(P)/final/final.v
SCAN_INERT_TOP_NETLIST ?= $(T)/final/final.v

# $(call scan_inert_run,LEVEL,NETLIST,LIBRARIES,LOG)
scan_inert_run = mkdir -p $(SCAN_INERT) && FLOW_LEVEL=$(1) FLOW_NETLIST=$(2) FLOW_LIBS='$(3)' \
	$(call layout,flow/check/scan_inert.tcl,$(4))

check-scan-inert:
	@for file in $(SCAN_INERT_PARTITION_NETLIST) $(SCAN_INERT_TOP_NETLIST) $(VIEWS)/$(PARTITION)_slow.lib; do \
	test -s $$file || { echo "SCAN INERT FAIL: $$file is missing"; exit 1; }; done
	@$(call scan_inert_run,partition,$(SCAN_INERT_PARTITION_NETLIST),$(CELL_LIBS) $(MACRO_LIBS),$(SCAN_INERT)/partition.log)
	@$(call scan_inert_run,top,$(SCAN_INERT_TOP_NETLIST),$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib,$(SCAN_INERT)/top.log)
	@grep -h '^func: \|^capture: \|^FAIL \|^SCAN INERT ' $(SCAN_INERT)/partition.log $(SCAN_INERT)/top.log
	@grep -q '^SCAN INERT PASS partition' $(SCAN_INERT)/partition.log && grep -q '^SCAN INERT PASS top' $(SCAN_INERT)/top.log

check-scan-inert-cases:
	@mkdir -p $(SCAN_INERT)/cases
	@tclsh tests/cases/scan_into_data.tcl $(SCAN_INERT_PARTITION_NETLIST) $(SCAN_INERT)/cases/partition.v
	@$(call scan_inert_run,partition,$(SCAN_INERT)/cases/partition.v,$(CELL_LIBS) $(MACRO_LIBS),$(SCAN_INERT)/cases/partition.log)
	@grep '^FAIL func: scan data reaches .*/D ' $(SCAN_INERT)/cases/partition.log \
	|| { echo "SCAN INERT FAIL cases: the moved data pin was not found"; exit 1; }
	@grep -q '^SCAN INERT FAIL partition' $(SCAN_INERT)/cases/partition.log \
	|| { echo "SCAN INERT FAIL cases: no verdict"; exit 1; }
	@echo "SCAN INERT CASES PASS: scan data into a data pin failed" | tee $(SCAN_INERT)/cases/verdict
