# Hold at the ends that the data ports reach, in the open tool's timer, at
# one corner and one mode, as sign-off times them. The layout tool's timer
# takes no common path pessimism off a port budget that counts from a
# reference register (run t24: ring_in_data[23] read 128 ps short in shift
# at SS, where sign-off removed 127 ps and read 4.2 ps short), so the ECO
# asks this one. Writes one line a missing end: pin, port and slack in ps.
foreach lib $::env(FLOW_PORT_HOLD_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FLOW_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)
read_spef $::env(FLOW_EXTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_PORT_HOLD_SDC)
set_propagated_clock [all_clocks]

set margin $::env(FLOW_PORT_HOLD_MARGIN)
set ports [get_ports -filter "direction == input" $::env(FLOW_PORT_HOLD_PORTS)]
if {![llength $ports]} {
  error "no input port matches $::env(FLOW_PORT_HOLD_PORTS)"
}
set out [open $::env(FLOW_PORT_HOLD_OUT) w]
set ends 0
foreach path [find_timing_paths -path_delay min -from $ports -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set slack [get_property $path slack]
  puts $out [format "%s %s %.2f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] $slack]
  incr ends
}
puts $out "# $ends ends under $margin ps, worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps over the session"
close $out
