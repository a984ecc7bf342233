# LIBRARIES
# Standard cells first: the first library sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions $::env(SYNTH_SOURCES)

# REGISTERS
# Registers keep the names and polarity of the RTL, and equal or constant ones
# stay, so that the sign-off check on the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/synth.v
