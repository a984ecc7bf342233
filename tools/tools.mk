# Eight threads a run. Layout results repeat exactly only at a fixed count,
# and the recorded runs used eight.
THREADS := 8

# SYNTHESIS
# $(call synthesize,TOP,SOURCES,SDC FILES,LIBRARIES,MACRO LIBRARIES,OUT DIR)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_OUT='$(6)' SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' gatesyn tools/synth.tcl > $(6)/synth.log 2>&1 \
	|| { tail -20 $(6)/synth.log; exit 1; }
SYNTH_VERSION = $(shell gatesyn --version)

# LAYOUT
# $(call layout,SCRIPT,LOG); the flow's settings come in FLOW_* variables.
layout = FLOW_THREADS=$(THREADS) FLOW_REPAIR_DESIGN_OPTIONS='$(REPAIR_DESIGN_OPTIONS)' \
	FLOW_OPT_CONFIG_OPTIONS='$(OPT_CONFIG_OPTIONS)' laypnr -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
LAYOUT_VERSION = $(shell laypnr -version 2>&1 | tail -1)
LAYOUT_SETTINGS = $(LAYOUT_VERSION) $(REPAIR_DESIGN_OPTIONS) $(OPT_CONFIG_OPTIONS)

# Nets of ports under case analysis (scan_en, test_mode) are buffered too,
# because shift mode needs their trees.
REPAIR_DESIGN_OPTIONS := -case_ports
# The area that setup repair may spend per unit of slack, and repair of the
# ends within reach where others cannot be met.
OPT_CONFIG_OPTIONS := -area_per_period 10 -close_reachable 1

# The tree builder's own skew bound, in ps, which stops it from spending skew
# on the data paths: the port budgets count from the mean clock arrival.
CTS_OPTIONS_spgemm_partition := -max_skew 30
CTS_OPTIONS_spgemm_top := -max_skew 40

# EQUIVALENCE
# $(call reference,TOP,SOURCES,LIBRARIES,OUT FILE,REMOVED PORTS); the black
# boxes go to OUT FILE.boxes and the places the RTL leaves open to
# OUT FILE.findings.
reference = gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	--findings $(4).findings -o $(4) $(2) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
equivalence_libraries = echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(1),'$(lib)'))]"
equivalence_clocks = echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(1),'$(clock)'))]"
comma := ,

# $(call rtl_equivalence_job,TOP,REFERENCE,NETLIST,STAGES,LIBRARIES,CLOCKS,RESETS,BUDGET S,JOB FILE), paths
# from the job folder: from any power-up of each, both designs agree once
# their resets have been held through the two-flop synchronizers, and
# registers may be merged or moved. The clocks are unrelated, so glitches and
# crossings are left to sign-off.
rtl_equivalence_job = { echo "input_paths:"; echo "  - ['$(2)', '$(2).boxes']"; echo "  - ['$(3)', '$(2).boxes']"; \
	echo "verilog_design1_top: '$(1)'"; echo "verilog_design2_top: '$(1)'"; $(call equivalence_libraries,$(5)); \
	echo "mode: reset"; echo "golden_x: free"; echo "coarse_cells: true"; \
	$(call equivalence_clocks,$(6)); echo "control_rule: off"; echo "reset: {$(7)}"; echo "reset_cycles: 4"; \
	echo "hints: ['$(4)']"; echo "budget_wall_s: $(8)"; \
	echo "threads: $(THREADS)"; echo "log_file: equiv.log"; } > $(9)

# $(call netlist_equivalence_job,TOP,GOLDEN,CANDIDATE,LIBRARIES,CLOCKS,HELD INPUTS,BUDGET S,JOB FILE):
# both netlists keep every register under its name, so they are compared
# register by register from any state.
netlist_equivalence_job = { echo "input_paths: ['$(2)', '$(3)']"; \
	echo "verilog_design1_top: '$(1)'"; echo "verilog_design2_top: '$(1)'"; $(call equivalence_libraries,$(4)); \
	echo "registers: paired"; $(call equivalence_clocks,$(5)); echo "control_rule: off"; echo "constants: {$(6)}"; \
	echo "budget_wall_s: $(7)"; echo "threads: $(THREADS)"; echo "log_file: equiv.log"; } > $(8)

# $(call prove,JOB FOLDER,LOG): the checker refuses links, so it runs in the
# real folder, with its inputs one folder below. Only exit 0 is a proof; no
# answer within the budget fails as a difference does.
prove = cd "$$(realpath $(1))" && eqcheck --config job.yaml > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SIMULATION
# $(call simulate,FILE LIST,TOP,SEED,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# $(call simulate_netlist,FILE LIST,TOP,SEED,LOG): a netlist with the kit's
# cell models, from unknown state, with their timing paths and checks off.
simulate_netlist = poppy sim -nospecify --threads $(THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# $(call simulate_netlist_delays,FILE LIST,TOP,SEED,LOG,CORNER,SCOPE=SDF...): the
# same with the delays of SDF files, the shortest at the fast corner and the
# longest at the slow one. Failed timing checks are listed in LOG.checks and
# leave the registers alone.
simulate_netlist_delays = poppy sim -tchk_report $(4).checks -sdf_port_wires \
	$(foreach sdf,$(6),-sdf $(if $(filter fast,$(5)),min,max):$(sdf)) \
	--threads $(THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
