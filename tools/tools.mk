# Four threads a run, so that two runs can go side by side.
THREADS := 4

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
layout = FLOW_THREADS=$(THREADS) laypnr -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
LAYOUT_VERSION = $(shell laypnr -version 2>&1 | tail -1)

# EQUIVALENCE
# $(call reference,TOP,SOURCES,LIBRARIES,OUT FILE,REMOVED PORTS)
reference = gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	-o $(4) $(2) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
# $(call equivalence_job,TOP,LIBRARIES,CLOCKS,HELD INPUTS,RESETS,JOB FILE):
# registers may be merged or moved, both designs start from their resets held
# through the two-flop synchronizers, registers without a reset may take any
# value after it, scan is held off, and the clocks are unrelated. The
# synthesis stages in in/stages guide the search.
equivalence_job = { echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	echo "verilog_design1_top: '$(1)'"; echo "verilog_design2_top: '$(1)'"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(2),'$(lib)'))]"; \
	echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; \
	echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(3),'$(clock)'))]"; \
	echo "control_rule: off"; echo "constants: {$(4)}"; echo "reset: {$(5)}"; echo "reset_cycles: 4"; \
	echo "unset_registers: chosen_after_reset"; \
	echo "hints: ['in/stages']"; echo "budget_wall_s: 1200"; \
	echo "threads: $(THREADS)"; echo "log_file: equiv.log"; } > $(6)
comma := ,
# $(call prove,JOB FOLDER,LOG): the checker refuses links, so it runs in the
# real folder, with its inputs one folder below.
prove = cd "$$(realpath $(1))" && eqcheck --config job.yaml > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SIMULATION
# $(call simulate,FILE LIST,TOP,SEED,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
