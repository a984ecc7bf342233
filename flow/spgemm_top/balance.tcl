# The tree builder balanced the tree on estimated wires, and the global
# routes through the crowded middle of the spine came out slower than those
# at its ends. Each leaf of the tree is brought to the mean arrival at the
# top's clk registers at the slow corner, and so is each partition's clock
# pin together with the partition's own insertion delay, which its timing
# view gives over the pin's slew. The ring_clk leaves and pins are brought
# to the same mean: the two clocks are unrelated in functional mode, but in
# shift mode both carry one shift clock. Each step changes the threshold
# voltage of the driving buffer, which needs no new wire, or puts a delay
# buffer in front of an early leaf or takes one away from a late one. Five
# rounds, each routed again.
set block [ord::get_db_block]
set tolerance 6

# Latest arrival behind a partition clock pin over the pin's slew.
set partition_lib [lindex [lsearch -all -inline $::env(FLOW_LIBS) *spgemm_partition*] 0]
set channel [open $partition_lib]
set text [read $channel]
close $channel
foreach pin_name {clk ring_clk} {
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
    [string range $text $start [string first "pin(" $text [expr {$start + 1}]]] -> template values]} {
    error "no max_clock_tree_path on $pin_name in $partition_lib"
  }
  set start [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]*)"\)} [string range $text $start [expr {$start + 400}]] -> index
  set insertion($pin_name) [list [split $index ,] [split $values ,]]
}
unset text

proc insertion {pin_name slew} {
  lassign $::insertion($pin_name) slews delays
  set i 0
  while {$i < [llength $slews] - 2 && $slew > [lindex $slews [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $slews $i [expr {$i + 1}]] x0 x1
  lassign [lrange $delays $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Arrivals at the top's registers, by the instance that drives their clock
# pins.
proc leaf_groups {clock} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[$inst isBlock]} {
      continue
    }
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    dict lappend groups [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Moves one leaf or pin, driven by the named buffer, by one step. The
# threshold voltage is tried first, since its step is the finer one. A late
# leaf that is already on the fastest cell speeds up its own driver.
proc move_leaf {name load_pin offset} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![regexp {^(BUF.*)_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return kept
  }
  if {$offset < -$::tolerance} {
    if {$flavour ne "R"} {
      replace_cell $name [expr {$flavour eq "SL" ? "${base}_L" : "${base}_R"}]
      return slower
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load_pin -buffer_name clock_delay -net_name clock_delay
    return delayed
  }
  if {$offset > $::tolerance} {
    if {[regexp {^(clock|lockup)_delay} $name]} {
      remove_buffers $name
      return faster
    }
    if {$flavour ne "SL"} {
      replace_cell $name [expr {$flavour eq "R" ? "${base}_L" : "${base}_SL"}]
      return faster
    }
    set parent [[[$inst findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL" && [regexp {^(BUF.*)_(R|L)$} [[[$parent getInst] getMaster] getName] -> base flavour]} {
      replace_cell [[$parent getInst] getName] [expr {$flavour eq "R" ? "${base}_L" : "${base}_SL"}]
      return faster
    }
  }
  return kept
}

estimate_parasitics -global_routing
for {set round 1} {$round <= 5} {incr round} {
  set target [mean [concat {*}[dict values [leaf_groups clk]]]]
  set moves [dict create delayed 0 slower 0 faster 0 kept 0]
  global_route -start_incremental
  foreach clock {clk ring_clk} {
    dict for {name values} [leaf_groups $clock] {
      if {[string match BUF* [[[$block findInst $name] getMaster] getName]]} {
        dict incr moves [move_leaf $name [get_pins $name/A] [expr {[mean $values] - $target}]]
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == spgemm_partition" *] -filter "name == clk || name == ring_clk"] {
    set latest [expr {[get_property $pin arrival_max_rise] + [insertion [get_property $pin name] [get_property $pin slew_max_rise]]}]
    set driver [[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput]
    set name [[$driver getInst] getName]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict incr moves [move_leaf $name [get_pins $name/A] [expr {$latest - $target}]]
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [lsort -real [concat {*}[dict values [leaf_groups clk]]]]
  puts [format "CLOCK BALANCE round %d: target %.1f ps, %d delayed, %d slower, %d faster, registers %.1f to %.1f ps" \
    $round $target [dict get $moves delayed] [dict get $moves slower] [dict get $moves faster] [lindex $arrivals 0] [lindex $arrivals end]]
}
