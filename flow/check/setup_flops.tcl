source flow/$::env(FLOW_BLOCK)/setup.tcl

# SETUP AT THE FLIP-FLOPS
# Worst setup slack of one mode at the slow corner over the data pins of
# edge-triggered registers. Lockup latches borrow by design, so their ends
# are left out here and judged by sign-off's slack check.
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $::env(FLOW_DB) $::env(FLOW_SPEF) {*}$::env(FLOW_SDC)] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set mode $::env(FLOW_MODE)
set flop_pins [all_registers -edge_triggered -data_pins]
if {[llength $flop_pins] == 0} {
  stop "no flip-flop data pins in mode $mode"
}
set paths [find_timing_paths -path_delay max -to $flop_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  stop "no constrained path to a flip-flop in mode $mode"
}
set worst [lsort -real -index 0 [lmap path $paths {list [$path slack] $path}]]
puts [format "SETUP_FLOPS %s slow wns %.1f ps at %s" $mode \
  [sta::time_sta_ui [lindex $worst 0 0]] [get_full_name [[lindex $worst 0 1] pin]]]

# The five worst ends, one path each, over every path group.
file delete -force $results/setup_flops_$mode.rpt
foreach item [lrange $worst 0 4] {
  report_checks -path_delay max -to [[lindex $item 1] pin] -fields {slew cap fanout} -digits 1 >> $results/setup_flops_$mode.rpt
}
