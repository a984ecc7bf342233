# SCAN SHIFT AND RESET CHECKS
.PHONY: check-scan-partition check-scan-top check-scan-capture check-scan-cases check-xprop check-xprop-cases \
	check-scan-partition-delays check-scan-top-delays check-scan-delay-cases check-scan-capture-delays \
	check-scan-capture-delay-cases

SCAN_DIR := $(BUILD)/scan
SCAN_PARTITION_NETLIST ?= $(P)/final/final.v
SCAN_TOP_NETLIST ?= $(T)/final/final.v
SCAN_PARTITION_DIR ?= $(SCAN_DIR)/partition
SCAN_TOP_DIR ?= $(SCAN_DIR)/top
SCAN_CAPTURE_DIR ?= $(SCAN_DIR)/capture

# CELL MODELS
# The kit's models are read in place. The clock gate's model in models/ comes
# after the kit's, so that it stands.
SCAN_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_OWN_MODELS := models/fakeram_256x128.v models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v

# $(call scan_prepare,DIR,TOP,CHAINS,SYNCHRONIZER PATTERN,NETLISTS,TESTBENCH): the
# flavour wrappers, the traced chains and the file list. Fails on a missing
# file or chain.
scan_prepare = rm -rf $(1) && mkdir -p $(1) && \
	for file in $(SCAN_KIT_MODELS) $(SCAN_OWN_MODELS) $(5); do \
	test -s $$file || { echo "SCAN FAIL $(2): $$file is missing" | tee $(1)/verdict; exit 1; }; done && \
	tclsh tests/scan/flavours.tcl $(1)/flavours.v $(SCAN_KIT_MODELS) -- $(5) > $(1)/flavours.log && \
	{ tclsh tests/scan/chains.tcl $(2) $(3) '$(4)' $(1)/chains $(SCAN_KIT_MODELS) $(SCAN_OWN_MODELS) -- $(5) \
	> $(1)/chains.log || { tail -1 $(1)/chains.log; echo "SCAN FAIL $(2): a chain is broken" | tee $(1)/verdict; exit 1; }; } && \
	realpath $(SCAN_KIT_MODELS) $(SCAN_OWN_MODELS) $(1)/flavours.v $(5) $(1)/chains_pkg.sv \
	tests/scan/scan_stream_pkg.sv $(1)/chains_probe.sv $(6) > $(1)/files.f

# $(call scan_verdict,DIR,LOG)
scan_verdict = grep '^SCAN' $(2) | tail -1 | tee $(1)/verdict && grep -q '^SCAN PASS' $(1)/verdict

# $(call scan_simulate,FILE LIST,TOP,LOG,CORNER,SCOPE=SDF...): without delays
# where no corner is given
scan_simulate = $(if $(4),$(call simulate_netlist_delays,$(1),$(2),1,$(3),$(4),$(5)),$(call simulate_netlist,$(1),$(2),1,$(3)))

# $(call scan_partition_run,NETLIST,DIR[,CORNER,SDF])
scan_partition_run = $(call scan_prepare,$(2),spgemm_partition,4,^u_(core|ring)_reset\.stage,$(1),tests/scan/scan_partition_tb.sv) && \
	{ $(call scan_simulate,$(2)/files.f,scan_partition_tb,$(2)/scan.log,$(3),$(addprefix scan_partition_tb.dut=,$(4))); } && \
	$(call scan_verdict,$(2),$(2)/scan.log)

check-scan-partition:
	@$(call scan_partition_run,$(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_DIR))

# $(call scan_top_run,TOP NETLIST,PARTITION NETLIST,DIR[,CORNER,TOP SDF,PARTITION SDF]): the eight
# partitions are instances of the one partition netlist.
scan_top_run = $(call scan_prepare,$(3),spgemm_top,16,^u_(ring_)?reset_sync\.stage,$(1) $(2),tests/scan/scan_top_tb.sv) && \
	$(if $(4),echo +clock_skew_ns=$(SCAN_DELAY_CLOCK_SKEW) +output_skew_ns=$(SCAN_DELAY_OUTPUT_SKEW) >> $(3)/files.f &&) { $(call scan_simulate,$(3)/files.f,scan_top_tb,$(3)/scan.log,$(4),$(if $(4),scan_top_tb.dut=$(strip $(5)) \
	$(foreach n,0 1 2 3 4 5 6 7,scan_top_tb.dut.u_part$(n)=$(strip $(6))))); } && $(call scan_verdict,$(3),$(3)/scan.log)

check-scan-top:
	@$(call scan_top_run,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),$(SCAN_TOP_DIR))

# $(call scan_capture_run,TOP NETLIST,PARTITION NETLIST,DIR[,CORNER,TOP SDF,PARTITION SDF]): two
# copies of the top netlist, one loaded, captured and unloaded as the tester
# does it, the other loaded by deposit and captured without a mode change.
# The second copy has its own module names. With a corner, only the tested
# copy takes the delays, and the verdict also judges its failed timing
# checks (checks.log).
scan_capture_run = $(call scan_prepare,$(3),spgemm_top,16,^u_(ring_)?reset_sync\.stage,$(1) $(2),\
	$(3)/chains_deposit.sv tests/scan/scan_capture_copy.sv tests/scan/scan_capture_tb.sv) && \
	sed -E 's/\<spgemm_(top|partition)\>/spgemm_\1_reference/g' $(1) $(2) > $(3)/reference.v && \
	realpath $(3)/reference.v >> $(3)/files.f && \
	$(if $(4),$(call scan_capture_delays,$(3),$(4),$(5),$(6)),\
	{ $(call simulate_netlist,$(3)/files.f,scan_capture_tb,1,$(3)/scan.log); } && $(call scan_verdict,$(3),$(3)/scan.log))

check-scan-capture:
	@$(call scan_capture_run,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),$(SCAN_CAPTURE_DIR))

# $(call scan_capture_delays,DIR,CORNER,TOP SDF,PARTITION SDF): the timing
# checks are read even when the bits failed, so the simulation runs in a
# subshell of its own.
SCAN_CAPTURE_SCOPE := scan_capture_tb.tested.g_copy.dut
scan_capture_delays = { ( $(call simulate_netlist_delays,$(1)/files.f,scan_capture_tb,1,$(1)/scan.log,$(2),\
	$(SCAN_CAPTURE_SCOPE)=$(strip $(3)) $(foreach n,0 1 2 3 4 5 6 7,$(SCAN_CAPTURE_SCOPE).u_part$(n)=$(strip $(4)))) ); \
	tclsh tests/scan/timing_checks.tcl $(2) $(1)/scan.log $(1)/scan.log.checks $(SCAN_CAPTURE_SCOPE) > $(1)/checks.log; \
	grep -v '^SCAN\|^  ' $(1)/checks.log; $(call scan_verdict,$(1),$(1)/checks.log); }

# SCAN SHIFT WITH DELAYS
# The same shifts with the cell and wire delays of the routed databases, at
# the fast corner for the hold races of the phase steps and at the slow one.
# The shifted bits are judged, not the timing checks of the cell models: the
# scan flop's model checks its functional data pin even while scan_en is high,
# where that pin is not selected.
SCAN_DELAY_CORNERS ?= fast slow

# The phases may arrive at the partition pins up to half the margin of the
# phase spacing (2.0 to 3.0 ns) away from their places.
SCAN_DELAY_CLOCK_SKEW := 0.5

# shift_clk_out clocks nothing inside, and the port timing of scan_in and
# scan_out is signed off on its own arrival. Its edges need only stay nearer
# to phase 0's than to those of phases 3 and 1, which are at least 2.0 ns away.
SCAN_DELAY_OUTPUT_SKEW := 1.0
SCAN_DELAY_DIR := $(SCAN_DIR)/delays
SCAN_PARTITION_DB ?= $(P)/final/final.odb
SCAN_PARTITION_SPEF ?= $(P)/final/final.spef
SCAN_TOP_DB ?= $(T)/final/final.odb
SCAN_TOP_SPEF ?= $(T)/final/final.spef

# $(call scan_sdf,BLOCK,DATABASE,PARASITICS,LIBRARIES,SDF[,PARTITION LEF])
scan_sdf = mkdir -p $(dir $(5)) && for file in $(2) $(3) $(6); do \
	test -s $$file || { echo "SCAN FAIL $(1): $$file is missing"; exit 1; }; done && \
	FLOW_BLOCK=$(1) FLOW_LIBS='$(strip $(4))' FLOW_RESULTS=$(dir $(5)) FLOW_DB=$(2) FLOW_SPEF=$(3) FLOW_SDF=$(strip $(5)) \
	$(if $(6),FLOW_PARTITION_LEF=$(strip $(6)) FLOW_PARTITION_CELL=$(PARTITION)) $(call layout,flow/check/sdf.tcl,$(strip $(5)).log)

# $(call scan_partition_sdf,CORNER) and $(call scan_top_sdf,CORNER)
scan_partition_sdf = $(call scan_sdf,$(PARTITION),$(SCAN_PARTITION_DB),$(SCAN_PARTITION_SPEF),$(CELL_LIBS_$(1)) $(MACRO_LIBS),\
	$(SCAN_DELAY_DIR)/$(PARTITION)_$(1).sdf)
scan_top_sdf = $(call scan_sdf,$(TOP),$(SCAN_TOP_DB),$(SCAN_TOP_SPEF),$(CELL_LIBS_$(1)) $(VIEWS)/$(PARTITION)_$(1).lib,\
	$(SCAN_DELAY_DIR)/$(TOP)_$(1).sdf,$(VIEWS)/$(PARTITION).lef)

check-scan-partition-delays:
	@$(foreach corner,$(SCAN_DELAY_CORNERS),$(call scan_partition_sdf,$(corner)) && \
	$(call scan_partition_run,$(SCAN_PARTITION_NETLIST),$(SCAN_DELAY_DIR)/partition_$(corner),$(corner),\
	$(SCAN_DELAY_DIR)/$(PARTITION)_$(corner).sdf) &&) true

check-scan-top-delays:
	@$(foreach corner,$(SCAN_DELAY_CORNERS),$(call scan_partition_sdf,$(corner)) && $(call scan_top_sdf,$(corner)) && \
	$(call scan_top_run,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),$(SCAN_DELAY_DIR)/top_$(corner),$(corner),\
	$(SCAN_DELAY_DIR)/$(TOP)_$(corner).sdf,$(SCAN_DELAY_DIR)/$(PARTITION)_$(corner).sdf) &&) true

# A flop whose clock wire is 3 ns late takes the new bit of the flop before it
# on the chain, so the shift with delays must fail on it.
SCAN_DELAY_CASE_FLOP := *u_acc.cache_col\[7\]*

# The buffer that drives u_part5's ring_clk pin made 1 ns slow puts that
# pin's edges twice the tolerance behind its column's clk pin, so the top
# shift with delays must report a clock error on it.
SCAN_DELAY_CASE_PIN := u_part5.ring_clk
SCAN_DELAY_CASE_PIN_DELAY := 1000

check-scan-delay-cases:
	@mkdir -p $(SCAN_CASES)
	@$(call scan_partition_sdf,fast)
	@tclsh tests/cases/late_clock.tcl $(SCAN_DELAY_DIR)/$(PARTITION)_fast.sdf $(SCAN_CASES)/late_clock.sdf \
	'$(SCAN_DELAY_CASE_FLOP)' 3000 > $(SCAN_CASES)/late_clock.fault
	@$(call scan_expect_fail,late_clock,$(call scan_partition_run,$(SCAN_PARTITION_NETLIST),$(SCAN_CASES)/late_clock,fast,\
	$(SCAN_CASES)/late_clock.sdf))
	@$(call scan_top_sdf,fast)
	@tclsh tests/cases/late_driver.tcl $(SCAN_DELAY_DIR)/$(TOP)_fast.sdf $(SCAN_CASES)/late_pin.sdf \
	$(SCAN_DELAY_CASE_PIN) $(SCAN_DELAY_CASE_PIN_DELAY) > $(SCAN_CASES)/late_pin.fault
	@$(call scan_expect_fail,late_pin,$(call scan_top_run,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),$(SCAN_CASES)/late_pin,fast,\
	$(SCAN_CASES)/late_pin.sdf,$(SCAN_DELAY_DIR)/$(PARTITION)_fast.sdf))
	@grep '$(SCAN_DELAY_CASE_PIN) .* ns after phase' $(SCAN_CASES)/late_pin/scan.log | head -3 | sed 's/^/late_pin: /'
	@grep -q '$(SCAN_DELAY_CASE_PIN) .* ns after phase' $(SCAN_CASES)/late_pin/scan.log \
	|| { echo "SCAN FAIL cases: late_pin failed without a clock error on $(SCAN_DELAY_CASE_PIN)"; exit 1; }
	@echo "SCAN DELAY CASES PASS: a flop with a late clock and a late partition clock pin failed" | tee $(SCAN_CASES)/delay_verdict

# SCAN CAPTURE WITH DELAYS
# The capture check with the routed delays on the tested copy, the top's on
# the top and the partition's on each of its instances. The reference copy
# keeps none, since it gives the expected state. Each corner runs even when
# the other failed.
check-scan-capture-delays:
	@failed=0; $(foreach corner,$(SCAN_DELAY_CORNERS),( $(call scan_partition_sdf,$(corner)) && $(call scan_top_sdf,$(corner)) && \
	$(call scan_capture_run,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),$(SCAN_DELAY_DIR)/capture_$(corner),$(corner),\
	$(SCAN_DELAY_DIR)/$(TOP)_$(corner).sdf,$(SCAN_DELAY_DIR)/$(PARTITION)_$(corner).sdf) ) || failed=1;) exit $$failed

# The buffer that drives u_part5's clk pin made 1 ns slow. Its 5 ns shift
# pulses pass late, so the load stays clean, but the simulator drops the
# 0.625 ns capture pulses as a slow cell does, so u_part5 captures nothing
# and the bits of u_part5 and of the top's flops behind its up link must
# fail. Without delays no pulse is lost.
SCAN_CAPTURE_CASE_PIN := u_part5.clk
SCAN_CAPTURE_CASE_PIN_DELAY := 1000

check-scan-capture-delay-cases:
	@mkdir -p $(SCAN_CASES)
	@$(call scan_partition_sdf,fast)
	@$(call scan_top_sdf,fast)
	@tclsh tests/cases/late_driver.tcl $(SCAN_DELAY_DIR)/$(TOP)_fast.sdf $(SCAN_CASES)/late_capture.sdf \
	$(SCAN_CAPTURE_CASE_PIN) $(SCAN_CAPTURE_CASE_PIN_DELAY) > $(SCAN_CASES)/late_capture.fault
	@$(call scan_expect_fail,late_capture,$(call scan_capture_run,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),\
	$(SCAN_CASES)/late_capture,fast,$(SCAN_CASES)/late_capture.sdf,$(SCAN_DELAY_DIR)/$(PARTITION)_fast.sdf))
	@grep -h '^$(subst .clk,,$(SCAN_CAPTURE_CASE_PIN)): \|^SCAN FAIL capture: \|^$(SCAN_CAPTURE_CASE_PIN): ' \
	$(SCAN_CASES)/late_capture/scan.log | sed 's/^/late_capture: /'
	@grep -q '^SCAN FAIL capture: 0 load, 0 deposit, [1-9]' $(SCAN_CASES)/late_capture/scan.log \
	&& grep -q '^$(subst .clk,,$(SCAN_CAPTURE_CASE_PIN)): .*, [1-9][0-9]* wrong$$' $(SCAN_CASES)/late_capture/scan.log \
	|| { echo "SCAN FAIL cases: late_capture failed without wrong captured bits of $(subst .clk,,$(SCAN_CAPTURE_CASE_PIN)) after a clean load"; exit 1; }
	@echo "SCAN CAPTURE DELAY CASES PASS: a partition clk driver 1 ns slow failed in capture" | tee $(SCAN_CASES)/capture_delay_verdict

# BROKEN NETLISTS
# Each copy carries one fault, and its check must end in a SCAN FAIL verdict:
# an open scan input, a flop whose scan enable is tied low, the lockup
# latches of one forward step made transparent, the divider's phases
# swapped so that a burst pulses them in the order 0, 1, 2, 3, the first
# stage of the top's core reset synchronizer left out of its chain, and the
# shift clock input of u_part3's clk multiplexer tied low.
# The capture check's copy leaves the gates of shift_clk0 and shift_clk1
# open, as the divider was planned before the gates, so both clocks rest high
# and raising scan_en with clk low gives the top and columns 0 and 1 an edge.
SCAN_CASES := $(SCAN_DIR)/cases
SCAN_PARTITION_CASES := partition_cut partition_enable
SCAN_TOP_CASES := top_lockup top_order top_bypass top_clock
SCAN_CAPTURE_CASES := capture_open
scan_fault_partition_cut := cut '*u_acc.cache_col\[7\]*'
scan_fault_partition_enable := enable 'u_core_reset.stage1*'
scan_fault_top_lockup := transparent scan_exit_0_u_part0 scan_entry_0_u_part1
scan_fault_top_order := swap u_shift_gate0.u_icg u_shift_gate2.u_icg u_shift_gate1.u_icg u_shift_gate3.u_icg
scan_fault_top_bypass := bypass 'u_reset_sync.stage1*'
scan_fault_top_clock := stuck u_clk_mux_part3.u_mux
scan_fault_capture_open := open u_shift_gate0.u_icg u_shift_gate1.u_icg
scan_symptom_capture_open := rises in capture

# $(call scan_expect_fail,CASE,RUN)
scan_expect_fail = if ( $(2) ) > $(SCAN_CASES)/$(1).out 2>&1; then \
	echo "SCAN FAIL cases: $(1) passed"; exit 1; fi; \
	grep -h '^SCAN.*FAIL' $(SCAN_CASES)/$(1)/verdict $(SCAN_CASES)/$(1)/scan.log 2>/dev/null | tail -1 | sed 's/^/$(1): /'; \
	grep -qh '^SCAN.*FAIL' $(SCAN_CASES)/$(1)/verdict $(SCAN_CASES)/$(1)/scan.log 2>/dev/null \
	|| { echo "SCAN FAIL cases: $(1) ended without a verdict"; tail -5 $(SCAN_CASES)/$(1).out; exit 1; }

check-scan-cases:
	@mkdir -p $(SCAN_CASES)
	@$(foreach case,$(SCAN_PARTITION_CASES),tclsh tests/cases/break_chain.tcl \
	$(SCAN_PARTITION_NETLIST) $(SCAN_CASES)/$(case).v $(scan_fault_$(case)) > $(SCAN_CASES)/$(case).fault && \
	$(call scan_expect_fail,$(case),$(call scan_partition_run,$(SCAN_CASES)/$(case).v,$(SCAN_CASES)/$(case))) &&) true
	@$(foreach case,$(SCAN_TOP_CASES),tclsh tests/cases/break_chain.tcl \
	$(SCAN_TOP_NETLIST) $(SCAN_CASES)/$(case).v $(scan_fault_$(case)) > $(SCAN_CASES)/$(case).fault && \
	$(call scan_expect_fail,$(case),$(call scan_top_run,$(SCAN_CASES)/$(case).v,$(SCAN_PARTITION_NETLIST),$(SCAN_CASES)/$(case))) &&) true
	@$(foreach case,$(SCAN_CAPTURE_CASES),tclsh tests/cases/break_chain.tcl \
	$(SCAN_TOP_NETLIST) $(SCAN_CASES)/$(case).v $(scan_fault_$(case)) > $(SCAN_CASES)/$(case).fault && \
	$(call scan_expect_fail,$(case),$(call scan_capture_run,$(SCAN_CASES)/$(case).v,$(SCAN_PARTITION_NETLIST),$(SCAN_CASES)/$(case))) && \
	{ grep '$(scan_symptom_$(case))' $(SCAN_CASES)/$(case)/scan.log | head -3 | sed 's/^/$(case): /'; \
	grep -q '$(scan_symptom_$(case))' $(SCAN_CASES)/$(case)/scan.log \
	|| { echo "SCAN FAIL cases: $(case) failed without '$(scan_symptom_$(case))'"; exit 1; }; } &&) true
	@echo "SCAN CASES PASS: $(words $(SCAN_PARTITION_CASES) $(SCAN_TOP_CASES) $(SCAN_CAPTURE_CASES)) broken netlists failed" | tee $(SCAN_CASES)/verdict

# FOUR-STATE RESET CHECK
# The top's RTL as the design file lists it, with any RTL file it leaves out,
# and the cell models of its bench, from unknown state through both resets.
XPROP_DIR := $(BUILD)/xprop
XPROP_LISTED = $(shell jq -r '.files[]' designs/$(TOP).json)
XPROP_MODELS = $(shell jq -r '.bench.files[] | select(startswith("models/"))' designs/$(TOP).json)
XPROP_RTL = $(XPROP_LISTED) $(filter-out $(XPROP_LISTED),$(TOP_RTL) $(PARTITION_RTL)) $(XPROP_MODELS)

# $(call xprop_run,RTL FILES,DIR)
xprop_run = rm -rf $(2) && mkdir -p $(2) && \
	for file in $(1) tests/xprop/xprop_tb.sv; do \
	test -s $$file || { echo "XPROP FAIL: $$file is missing" | tee $(2)/verdict; exit 1; }; done && \
	realpath $(1) tests/xprop/xprop_tb.sv > $(2)/files.f && \
	{ $(call simulate,$(2)/files.f,xprop_tb,1,$(2)/xprop.log); } && \
	grep '^XPROP' $(2)/xprop.log | tail -1 | tee $(2)/verdict && grep -q '^XPROP PASS' $(2)/verdict

check-xprop:
	@test -n "$(XPROP_LISTED)" || { echo "XPROP FAIL: no files in designs/$(TOP).json"; exit 1; }
	@test -n "$(XPROP_MODELS)" || { echo "XPROP FAIL: no bench models in designs/$(TOP).json"; exit 1; }
	@$(call xprop_run,$(XPROP_RTL),$(XPROP_DIR))

# The read address valid of a copy of the AR slice keeps its power-up value
# through reset, and the check must fail on that port.
XPROP_CASE_FILE := rtl/top/spgemm_axi_ar_slice.sv
XPROP_CASE_LINE := axi_arvalid <= 1'b0;
XPROP_CASE_PORT := axi_arvalid

check-xprop-cases:
	@mkdir -p $(XPROP_DIR)/cases
	@tclsh tests/cases/drop_reset.tcl $(XPROP_CASE_FILE) $(XPROP_DIR)/cases/$(notdir $(XPROP_CASE_FILE)) "$(XPROP_CASE_LINE)"
	@if ( $(call xprop_run,$(patsubst $(XPROP_CASE_FILE),$(XPROP_DIR)/cases/$(notdir $(XPROP_CASE_FILE)),$(XPROP_RTL)),$(XPROP_DIR)/cases/run) ) \
	> $(XPROP_DIR)/cases/run.out 2>&1; then echo "XPROP FAIL cases: the unreset $(XPROP_CASE_PORT) passed"; exit 1; fi
	@grep -q '^XPROP FAIL' $(XPROP_DIR)/cases/run/xprop.log && grep -q ': $(XPROP_CASE_PORT).* is ' $(XPROP_DIR)/cases/run/xprop.log \
	|| { echo "XPROP FAIL cases: no verdict on $(XPROP_CASE_PORT)"; tail -5 $(XPROP_DIR)/cases/run.out; exit 1; }
	@grep '^XPROP FAIL' $(XPROP_DIR)/cases/run/xprop.log | sed 's/^/unreset $(XPROP_CASE_PORT): /'
	@echo "XPROP CASES PASS: the unreset $(XPROP_CASE_PORT) failed" | tee $(XPROP_DIR)/cases/verdict
