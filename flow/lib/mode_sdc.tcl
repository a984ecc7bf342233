source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/corners.tcl

read_db $::env(FLOW_FINAL)

# CONSTRAINTS OF ONE MODE
# The mode's constraints are read on the routed tree and its extracted
# wires, so that every port delay takes its reference pin from the clock
# arrivals, and written back with all values resolved. Both corners are
# loaded, and the reference pin is the register nearest the mean arrival
# at both.
set mode $::env(FLOW_MODE)
set_mode $mode
define_scene slow -mode $mode -liberty $::env(FLOW_LIBS)
define_scene fast -mode $mode -liberty $::env(FLOW_LIBS_FAST)
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc -mode $mode constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
write_sdc -mode $mode $results/$design.$mode.sdc
