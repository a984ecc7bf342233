source flow/check/flat_design.tcl

# CLOCK ARRIVALS ACROSS THE LEVELS
# Each partition copy's registers on clk and on ring_clk must reach their
# mean arrival within the tree's skew bound of the top's own registers'
# mean. The arrivals are read in the flat engine, through the top's real
# driver, wires and pin slew into each copy's own tree, so nothing of the
# partition's stand-alone driving cell counts. The memories are left out,
# since their clocks are balanced early on purpose. The derates of the flat
# timing scale every arrival alike.
if {![regexp {(?:^| )-max_skew ([0-9.]+)} $::env(FLOW_CTS_OPTIONS) -> skew_limit]} {
  puts "FAIL no -max_skew in the tree options '$::env(FLOW_CTS_OPTIONS)'"
  exit 1
}

set report $results/clocks_${corner}.rpt
set channel [open $report w]
puts $channel "clock arrivals in the flat engine: $top_netlist ($top_spef) with [llength $partitions] copies of $partition_netlist ($partition_spef), mode $mode, corner $corner"
close $channel

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set partition_names [lmap partition $partitions {get_full_name $partition}]
set figures {}
foreach clock {clk ring_clk} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property [get_property $cell liberty_cell] is_memory]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      lappend failures "no $clock arrival at [get_full_name $pin]"
      continue
    }
    set owner top
    set name [get_full_name $pin]
    foreach partition $partition_names {
      if {[string match "$partition/*" $name]} {
        set owner $partition
        break
      }
    }
    dict lappend arrivals $owner $value
  }
  foreach owner [concat top $partition_names] {
    if {![dict exists $arrivals $owner]} {
      lappend failures "no registers of $owner on $clock"
      dict set arrivals $owner {}
    }
  }
  if {![llength [dict get $arrivals top]]} {
    continue
  }
  set top_mean [mean [dict get $arrivals top]]
  set channel [open $report a]
  set offsets {}
  foreach owner [concat top $partition_names] {
    set values [lsort -real [dict get $arrivals $owner]]
    if {![llength $values]} {
      continue
    }
    set offset [expr {[mean $values] - $top_mean}]
    puts $channel [format "%-9s %-8s registers %6d  min %7.1f  mean %7.1f  max %7.1f  offset %+6.1f ps" \
      $clock $owner [llength $values] [lindex $values 0] [mean $values] [lindex $values end] $offset]
    if {$owner ne "top"} {
      lappend offsets $offset
      if {abs($offset) > $skew_limit} {
        lappend failures [format "%s registers on %s %+.1f ps from the top's, over %s ps" $owner $clock $offset $skew_limit]
      }
    }
  }
  close $channel
  set offsets [lsort -real $offsets]
  lappend figures ${clock}_top_mean [format %.1f $top_mean] \
    ${clock}_offset_min [format %.1f [lindex $offsets 0]] ${clock}_offset_max [format %.1f [lindex $offsets end]]
}

# VERDICT
write_verdict $report CLOCKS $figures
