source flow/$::env(FLOW_BLOCK)/setup.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# DATABASE AND WIRES
# Clock wires are priced as the tree builder priced them, from the
# placement, or from the global routes where the stage wrote its guides, or
# taken from the extraction of a routed stage.
if {![file isfile $::env(FLOW_DB)]} {
  stop "no database $::env(FLOW_DB)"
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set stage [file rootname [file tail $::env(FLOW_DB)]]

read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics extraction
} elseif {$::env(FLOW_GUIDES) ne "" && [file isfile $::env(FLOW_GUIDES)]} {
  read_guides $::env(FLOW_GUIDES)
  estimate_parasitics -global_routing
  set parasitics global_routes
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# PARTITION INSERTION DELAY
# The partition's timing view gives the latest arrival at its registers
# behind each clock pin as a table over the pin's slew. It is read from the
# view of this corner and added to the arrival at the pin.
proc clock_tree_table {lib pin_name} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin_name)" $text]
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $body -> template values]} {
    stop "no max_clock_tree_path on $pin_name in $lib"
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $start [expr {$start + 400}]] -> index]} {
    stop "no template $template in $lib"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set partition_lib [lindex [lsearch -all -inline $::env(FLOW_LIBS) *spgemm_partition*] 0]
foreach pin_name {clk ring_clk} {
  set insertion($pin_name) [clock_tree_table $partition_lib $pin_name]
}

# ARRIVALS
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Group of a register of the top, from its instance name.
proc group_of {name} {
  if {[regexp {^g_link\\?\[([0-9])\\?\]\.} $name -> link]} {
    return link$link
  }
  if {[string match scan_entry_* $name] || [string match scan_exit_* $name]} {
    return lockup
  }
  if {[string match u_read_return.* $name]} {
    return r_register
  }
  if {[string match u_shift_divider.* $name]} {
    return divider
  }
  return hub
}

# Arrivals at the top's own register clock pins on one clock, by group, and
# at the partitions' pins with their insertion delay.
proc clock_arrivals {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst isBlock]} {
      continue
    }
    dict lappend groups [group_of $name] [arrival $pin]
  }
  return $groups
}

set partitions [lsort -dictionary [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getName] : [continue]}}]]
if {[llength $partitions] != 8} {
  stop "[llength $partitions] partitions"
}

proc partition_arrival {partition pin_name} {
  set pin [get_pins $partition/$pin_name]
  set at_pin [arrival $pin]
  set slew [get_property $pin slew_max_rise]
  set inside [interpolate $::insertion($pin_name) $slew]
  return [list $at_pin $slew $inside [expr {$at_pin + $inside}]]
}

proc line {label values} {
  set values [lsort -real $values]
  return [format "%-12s %6d  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f" $label [llength $values] \
    [lindex $values 0] [mean $values] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

set report $results/clock_groups_${stage}_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "clock arrivals by group: $::env(FLOW_DB), $mode mode, corner $corner, wires from the $parasitics"
set summary [list stage $stage mode $mode corner $corner]

# FUNCTIONAL CLOCK
# The top's registers as the figures check counts them, and the two ends of
# each link: the column's link registers and the partition's registers
# behind its pin.
if {$mode eq "func"} {
  set groups [clock_arrivals clk]
  set top {}
  dict for {group values} $groups {
    lappend top {*}$values
  }
  puts $channel "\nfunc clk, registers of the top (ps)"
  puts $channel [line top $top]
  foreach group [concat lockup r_register hub [lmap link {0 1 2 3 4 5 6 7} {string cat link $link}] divider] {
    if {[dict exists $groups $group]} {
      puts $channel [line $group [dict get $groups $group]]
    }
  }
  set top [lsort -real $top]
  set top_mean [mean $top]
  lappend summary top_skew [format %.1f [expr {[lindex $top end] - [lindex $top 0]}]] top_mean [format %.1f $top_mean]
  if {[dict exists $groups lockup]} {
    set lockup [lsort -real [dict get $groups lockup]]
    lappend summary lockup_min [format %.1f [lindex $lockup 0]] lockup_max [format %.1f [lindex $lockup end]]
  }

  puts $channel "\nfunc clk, link ends: partition pin, slew, insertion, latest partition register, link registers' mean, offset (ps)"
  set offsets {}
  foreach partition $partitions {
    regexp {([0-9]+)$} $partition -> link
    lassign [partition_arrival $partition clk] at_pin slew inside latest
    set link_mean [mean [dict get $groups link$link]]
    set offset [expr {$latest - $link_mean}]
    lappend offsets $offset
    puts $channel [format "%-8s pin %7.1f  slew %5.1f  insertion %6.1f  latest %7.1f  links %7.1f  offset %+6.1f" \
      $partition $at_pin $slew $inside $latest $link_mean $offset]
  }
  set offsets [lsort -real $offsets]
  lappend summary link_offset_min [format %.1f [lindex $offsets 0]] link_offset_max [format %.1f [lindex $offsets end]]
}

# SHIFT CLOCKS
# Each column's two pins take the column's phase through their own
# multiplexers, and the top's registers take phase 0.
if {$mode eq "shift"} {
  set groups [clock_arrivals shift_clk0]
  set top {}
  dict for {group values} $groups {
    lappend top {*}$values
  }
  puts $channel "\nshift, registers of the top on shift_clk0 (ps, from the clk edge of the phase)"
  puts $channel [line top $top]
  foreach group [concat lockup r_register hub [lmap link {0 1 2 3 4 5 6 7} {string cat link $link}]] {
    if {[dict exists $groups $group]} {
      puts $channel [line $group [dict get $groups $group]]
    }
  }
  set top [lsort -real $top]
  lappend summary shift_top_skew [format %.1f [expr {[lindex $top end] - [lindex $top 0]}]]
  puts $channel "\nshift, partition pins: clk and ring_clk arrival, latest register behind each (ps)"
  set pin_offsets {}
  foreach partition $partitions {
    lassign [partition_arrival $partition clk] clk_pin - - clk_latest
    lassign [partition_arrival $partition ring_clk] ring_pin - - ring_latest
    lappend pin_offsets [expr {$ring_pin - $clk_pin}]
    puts $channel [format "%-8s clk %7.1f  latest %7.1f  ring_clk %7.1f  latest %7.1f  ring_clk - clk %+6.1f" \
      $partition $clk_pin $clk_latest $ring_pin $ring_latest [expr {$ring_pin - $clk_pin}]]
  }
  set pin_offsets [lsort -real $pin_offsets]
  lappend summary shift_pin_offset_min [format %.1f [lindex $pin_offsets 0]] shift_pin_offset_max [format %.1f [lindex $pin_offsets end]]
}

set line "CLOCK GROUPS [join [lmap {name value} $summary {string cat $name " " $value}]]"
puts $channel "\n$line"
close $channel
puts $line
