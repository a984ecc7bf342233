# OWN FIGURES
# Hold buffer share, SLVT share, utilization and clock latency and skew of
# each level's layout, judged against the specification. The checks read the
# databases that exist and never build one, so a missing database fails.
.PHONY: check-figures-partition check-figures-top check-figures-cases check-ir check-ir-cases

FIGURES_PARTITION_DB ?= $(P)/final/final.odb
FIGURES_PARTITION_SPEF ?= $(P)/final/final.spef
FIGURES_TOP_DB ?= $(T)/final/final.odb
FIGURES_TOP_SPEF ?= $(T)/final/final.spef
FIGURES_PARTITION_DIR := $(P)/figures
FIGURES_TOP_DIR := $(T)/figures

# $(call figures_partition_run,DATABASE,PARASITICS,DIR)
figures_partition_run = mkdir -p $(3) && FLOW_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' FLOW_RESULTS=$(3) FLOW_BLOCK=$(PARTITION) \
	FLOW_DB=$(1) FLOW_SPEF='$(2)' FLOW_SDC='$(PARTITION_SDC)' FLOW_CTS_OPTIONS='$(CTS_OPTIONS_$(PARTITION))' \
	$(call layout,flow/check/figures.tcl,$(3)/figures.log)

# $(call figures_top_run,DATABASE,PARASITICS,PARTITION FIGURES,DIR)
figures_top_run = mkdir -p $(4) && FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' \
	FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef FLOW_RESULTS=$(4) FLOW_BLOCK=$(TOP) \
	FLOW_DB=$(1) FLOW_SPEF='$(2)' FLOW_SDC='$(TOP_SDC)' FLOW_CTS_OPTIONS='$(CTS_OPTIONS_$(TOP))' \
	FLOW_PARTITION_FIGURES=$(3) $(call layout,flow/check/figures.tcl,$(4)/figures.log)

check-figures-partition:
	@$(call figures_partition_run,$(FIGURES_PARTITION_DB),$(FIGURES_PARTITION_SPEF),$(FIGURES_PARTITION_DIR))
	@grep -E '^(FIGURES|PASS)' $(FIGURES_PARTITION_DIR)/figures.log

# The top's clock offsets and the engine's SLVT share take the partition's
# figures.
check-figures-top: check-figures-partition
	@$(call figures_top_run,$(FIGURES_TOP_DB),$(FIGURES_TOP_SPEF),$(FIGURES_PARTITION_DIR)/figures.txt,$(FIGURES_TOP_DIR))
	@grep -E '^(FIGURES|PASS)' $(FIGURES_TOP_DIR)/figures.log

# STATIC IR
# Each level at 1.25 times the power of the full-rate plus-times workload and
# of shift with random fill, per rail, the partition fed at its M6 pins and
# the top from the bump array, with the two levels' drops added. The top
# takes each partition at the power of the partition's own run.
IR_PARTITION_DB ?= $(FIGURES_PARTITION_DB)
IR_PARTITION_SPEF ?= $(FIGURES_PARTITION_SPEF)
IR_TOP_DB ?= $(FIGURES_TOP_DB)
IR_TOP_SPEF ?= $(FIGURES_TOP_SPEF)
IR_PARTITION_DIR := $(P)/ir
IR_TOP_DIR := $(T)/ir

# The partition's activity is that of the workload run of its last sign-off.
# It is counted over the whole run, of which the job takes bench_cycles, so
# the data pins are scaled by the run's length over the job's.
IR_SIGNOFF_PARTITION ?= $(BUILD)/signoff/partition
IR_PARTITION_ACTIVITY ?= $(IR_SIGNOFF_PARTITION)/activity/activity.tcl
IR_ACTIVITY_SCALE = $(shell jq '.figures.workload_ns / (.figures.bench_cycles * .figures.period_ns)' \
	$(IR_SIGNOFF_PARTITION)/report.json 2>/dev/null)

# The top has no workload run on a final netlist yet. In the workload it
# moves 7,552 beats in 24,113 cycles (4,418 reads and 3,134 writes), 0.31 a
# cycle, and random data changes half of a beat's bits, so its data
# registers switch about 0.16 times a cycle. Every pin of the top is taken at
# 0.2, where the partition's own pins average 0.026 in the job.
IR_TOP_ACTIVITY ?= 0.2

# Bumps on a 50 um array, each feeding its rail over a pad of half the pitch.
IR_BUMP_PITCH := 50
IR_BUMP_SIZE := 25

# $(call ir_partition_run,DATABASE,PARASITICS,ACTIVITY,WORKLOAD,DIR)
ir_partition_run = mkdir -p $(5) && FLOW_LIBS='$(CELL_LIBS_typical) $(MACRO_LIBS)' FLOW_RESULTS=$(5) FLOW_BLOCK=$(PARTITION) \
	FLOW_DB=$(1) FLOW_SPEF='$(2)' FLOW_SDC='$(PARTITION_SDC)' FLOW_SHIFT_SDC='$(PARTITION_SHIFT_SDC)' \
	FLOW_ACTIVITY='$(3)' FLOW_ACTIVITY_SCALE='$(IR_ACTIVITY_SCALE)' FLOW_WORKLOAD=$(4) \
	$(call layout,flow/check/ir.tcl,$(5)/ir_$(4).log)

# $(call ir_top_run,DATABASE,PARASITICS,ACTIVITY,WORKLOAD,PARTITION DROP,DIR)
ir_top_run = mkdir -p $(6) && FLOW_LIBS='$(CELL_LIBS_typical) $(VIEWS)/$(PARTITION)_typical.lib' \
	FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef FLOW_RESULTS=$(6) FLOW_BLOCK=$(TOP) \
	FLOW_DB=$(1) FLOW_SPEF='$(2)' FLOW_SDC='$(TOP_SDC)' FLOW_SHIFT_SDC='constraints/$(TOP).shift.sdc' \
	FLOW_ACTIVITY='$(3)' FLOW_WORKLOAD=$(4) FLOW_PARTITION_IR=$(5) \
	FLOW_BUMP_PITCH=$(IR_BUMP_PITCH) FLOW_BUMP_SIZE=$(IR_BUMP_SIZE) \
	$(call layout,flow/check/ir.tcl,$(6)/ir_$(4).log)

# $(call ir_lines,LOG)
ir_lines = grep -h -E '^(IR|NOTE|ACTIVITY|FAIL|PASS)' $(1) 2>/dev/null

# Every run goes ahead when another fails, and the check fails if any did.
check-ir:
	@rm -f $(IR_PARTITION_DIR)/ir_*.txt $(IR_TOP_DIR)/ir_*.txt; status=0; \
	for workload in func shift; do \
	( $(call ir_partition_run,$(IR_PARTITION_DB),$(IR_PARTITION_SPEF),$(IR_PARTITION_ACTIVITY),$$workload,$(IR_PARTITION_DIR)) ) \
	> /dev/null || status=1; $(call ir_lines,$(IR_PARTITION_DIR)/ir_$$workload.log); \
	( $(call ir_top_run,$(IR_TOP_DB),$(IR_TOP_SPEF),$(IR_TOP_ACTIVITY),$$workload,$(IR_PARTITION_DIR)/ir_$$workload.txt,$(IR_TOP_DIR)) ) \
	> /dev/null || status=1; $(call ir_lines,$(IR_TOP_DIR)/ir_$$workload.log); \
	done; exit $$status

# BROKEN INPUTS
# Each case copies a database with one fault (tests/cases/break_layout.tcl),
# or names a bad input, and its check must fail with the message given.
FIGURES_CASES_DIR := $(BUILD)/figures/cases
IR_CASES_DIR := $(BUILD)/ir/cases

# $(call break_layout,DATABASE,FAULT,OUT DATABASE)
break_layout = mkdir -p $(dir $(3)) && FLOW_DB=$(1) FLOW_FAULT=$(2) FLOW_CASE_DB=$(3) \
	$(call layout,tests/cases/break_layout.tcl,$(3:.odb=.log))

# $(call expect_fail,CASE,RUN,MESSAGE,LOG,OUT DIR)
expect_fail = mkdir -p $(5) && if ( $(2) ) > $(5)/$(1).out 2>&1; then echo "CASE FAIL $(1): the check passed"; exit 1; fi; \
	grep -q -E '^FAIL $(3)' $(4) || { echo "CASE FAIL $(1): no 'FAIL $(3)' in $(4)"; tail -5 $(5)/$(1).out; exit 1; }; \
	grep -m1 -E '^FAIL $(3)' $(4) | sed 's/^/$(1): /'

FIGURES_FAULTS := hold_share slvt_share hold_names skew
figures_message_missing := no database
figures_message_hold_share := hold buffers .* not under
figures_message_slvt_share := SLVT .* of cells, over
figures_message_hold_names := no hold buffers found
figures_message_skew := clk skew .* over the tree
figures_message_unparsed := no value of cells

check-figures-cases:
	@$(call expect_fail,missing,$(call figures_partition_run,$(FIGURES_CASES_DIR)/missing.odb,,$(FIGURES_CASES_DIR)/missing),$(figures_message_missing),$(FIGURES_CASES_DIR)/missing/figures.log,$(FIGURES_CASES_DIR))
	@$(foreach fault,$(FIGURES_FAULTS),$(call break_layout,$(FIGURES_PARTITION_DB),$(fault),$(FIGURES_CASES_DIR)/$(fault).odb) && \
	$(call expect_fail,$(fault),$(call figures_partition_run,$(FIGURES_CASES_DIR)/$(fault).odb,$(FIGURES_PARTITION_SPEF),$(FIGURES_CASES_DIR)/$(fault)),$(figures_message_$(fault)),$(FIGURES_CASES_DIR)/$(fault)/figures.log,$(FIGURES_CASES_DIR)) && \
	rm -f $(FIGURES_CASES_DIR)/$(fault).odb &&) true
	@$(call figures_partition_run,$(FIGURES_PARTITION_DB),$(FIGURES_PARTITION_SPEF),$(FIGURES_CASES_DIR)/partition) > /dev/null
	@sed -e 's/ cells [^ ]*//' $(FIGURES_CASES_DIR)/partition/figures.txt > $(FIGURES_CASES_DIR)/unparsed.txt
	@$(call expect_fail,unparsed,$(call figures_top_run,$(FIGURES_TOP_DB),$(FIGURES_TOP_SPEF),$(FIGURES_CASES_DIR)/unparsed.txt,$(FIGURES_CASES_DIR)/unparsed),$(figures_message_unparsed),$(FIGURES_CASES_DIR)/unparsed/figures.log,$(FIGURES_CASES_DIR))
	@echo "FIGURES CASES PASS: $(words missing $(FIGURES_FAULTS) unparsed) bad inputs failed" | tee $(FIGURES_CASES_DIR)/verdict

# The partition alone, in the functional workload: a database without its M6
# supply pins, and one fed at a single M6 pin shape a rail, both at the top's
# stated activity, and the real database with the activity of an older
# netlist whose pins are gone.
IR_FAULTS := no_source one_pin
ir_message_no_source := no source for VDD
ir_message_one_pin := V(DD|SS) drops .* over 3.0 %
ir_message_stale_activity := the activity names 0 of

check-ir-cases:
	@$(foreach fault,$(IR_FAULTS),$(call break_layout,$(IR_PARTITION_DB),$(fault),$(IR_CASES_DIR)/$(fault).odb) && \
	$(call expect_fail,$(fault),$(call ir_partition_run,$(IR_CASES_DIR)/$(fault).odb,$(IR_PARTITION_SPEF),$(IR_TOP_ACTIVITY),func,$(IR_CASES_DIR)/$(fault)),$(ir_message_$(fault)),$(IR_CASES_DIR)/$(fault)/ir_func.log,$(IR_CASES_DIR)) && \
	rm -f $(IR_CASES_DIR)/$(fault).odb &&) true
	@$(call expect_fail,stale_activity,$(call ir_partition_run,$(IR_PARTITION_DB),$(IR_PARTITION_SPEF),tests/cases/stale_activity.tcl,func,$(IR_CASES_DIR)/stale_activity),$(ir_message_stale_activity),$(IR_CASES_DIR)/stale_activity/ir_func.log,$(IR_CASES_DIR))
	@echo "IR CASES PASS: $(words $(IR_FAULTS) stale_activity) bad inputs failed" | tee $(IR_CASES_DIR)/verdict

# SETUP AT THE TOP'S FLIP-FLOPS
# Worst setup slack and the five worst paths to edge-triggered registers in
# each mode at the slow corner, the lockup latches left out.
SETUP_FLOPS_DIR := $(T)/setup_flops
.PHONY: report-setup-flops

report-setup-flops:
	@mkdir -p $(SETUP_FLOPS_DIR)
	@$(foreach mode,func shift capture,FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' \
	FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef FLOW_RESULTS=$(SETUP_FLOPS_DIR) FLOW_BLOCK=$(TOP) \
	FLOW_DB=$(FIGURES_TOP_DB) FLOW_SPEF='$(FIGURES_TOP_SPEF)' FLOW_SDC='constraints/$(TOP).$(mode).sdc' FLOW_MODE=$(mode) \
	$(call layout,flow/check/setup_flops.tcl,$(SETUP_FLOPS_DIR)/setup_flops_$(mode).log) && \
	grep -h -E '^(SETUP_FLOPS|FAIL)' $(SETUP_FLOPS_DIR)/setup_flops_$(mode).log &&) true

# HOLD BUFFERS BY CLASS
# The top's hold buffers counted by the kind of end they serve.
HOLD_CLASSES_DIR := $(T)/hold_classes
HOLD_CLASSES_DB ?= $(FIGURES_TOP_DB)
.PHONY: report-hold-classes

report-hold-classes:
	@mkdir -p $(HOLD_CLASSES_DIR)
	@FLOW_LIBS='$(CELL_LIBS) $(VIEWS)/$(PARTITION)_slow.lib' FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef \
	FLOW_RESULTS=$(HOLD_CLASSES_DIR) FLOW_BLOCK=$(TOP) FLOW_DB=$(HOLD_CLASSES_DB) \
	$(call layout,flow/check/hold_classes.tcl,$(HOLD_CLASSES_DIR)/hold_classes.log)
	@grep -h -E '^(HOLD_CLASS|FAIL)' $(HOLD_CLASSES_DIR)/hold_classes.log

# SIGN-OFF FEED POINTS
# signoff/spgemm_top.bumps.toml gives sign-off's IR check the bumps of the
# own check. It is made from the routed top and committed.
.PHONY: bumps-top

bumps-top:
	FLOW_DEF=$(FIGURES_TOP_DB:.odb=.def) FLOW_PARTITION_LEF=$(VIEWS)/$(PARTITION).lef \
	FLOW_BUMP_PITCH=$(IR_BUMP_PITCH) FLOW_BUMP_SIZE=$(IR_BUMP_SIZE) FLOW_OUT=signoff/$(TOP).bumps.toml \
	openroad -no_splash -no_init -exit flow/check/bumps.tcl > $(T)/bumps.log 2>&1 || { tail -20 $(T)/bumps.log; exit 1; }
	@grep -h '^BUMPS' $(T)/bumps.log
