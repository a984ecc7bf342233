source flow/check/flat_design.tcl

set report $results/flat_${mode}_${corner}.rpt
set channel [open $report w]
puts $channel "flat timing of $top_netlist ($top_spef) with [llength $partitions] copies of $partition_netlist ($partition_spef), mode $mode, corner $corner"
close $channel

proc section {title} {
  set channel [open $::report a]
  puts $channel "\n# $title\n"
  close $channel
}

# SLACK
set figures {}
foreach side {max min} name {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($worst) > 1e6} {
    lappend failures "no $name check is timed"
  } elseif {$worst < 0} {
    lappend failures [format "%s slack %.1f" $name $worst]
  }
  lappend figures ${name}_wns [format %.1f $worst] ${name}_tns [format %.1f $total]
  section "worst $name paths by group"
  report_checks -path_delay $side -group_path_count 3 -format full_clock -fields {slew cap fanout} -digits 1 >> $report
}

# PARTITION BOUNDARIES
# Paths through any pin of a partition copy: into, out of and between them.
set boundary [get_pins -of_objects $partitions]
foreach side {max min} name {setup hold} {
  set worst ""
  foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    lappend failures "no $name path crosses a partition boundary"
    set worst inf
  } else {
    set worst [format %.1f $worst]
  }
  lappend figures boundary_${name}_wns $worst
  section "worst $name paths across partition boundaries by group"
  report_checks -through $boundary -path_delay $side -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 >> $report
}

# VERDICT
lappend figures unannotated [llength $unannotated_wires]
write_verdict $report FLAT $figures
