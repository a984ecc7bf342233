source flow/$::env(FLOW_BLOCK)/setup.tcl

read_db $::env(FLOW_FINAL)

# TIMING VIEWS OF ONE CORNER
# Only this corner's libraries are loaded, so each view keeps its own
# clock-to-output. Each mode gets a view of its own, because the same scan
# port is timed against clk through the functional clock path in one mode
# and through the shift divider in the other.
set corner $::env(FLOW_CORNER)
foreach mode $::env(FLOW_MODES) {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(FLOW_LIBS)
}
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
foreach mode $::env(FLOW_MODES) {
  read_sdc -mode $mode $results/views.$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

foreach mode $::env(FLOW_MODES) {
  set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  write_timing_model -scene $mode -library_name $name $results/$name.lib
}
