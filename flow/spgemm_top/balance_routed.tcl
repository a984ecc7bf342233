# The global routes foretold the clock wires badly where a small buffer
# drives a long wire (one stage read 105 ps at global route and 69 ps
# extracted), and the tree balanced on them still spread the registers over
# 79 ps once extracted. The routed tree is therefore balanced once more on
# sign-off's extraction, to the mean arrival at the top's clk registers at
# the slow corner. Threshold voltage goes first: the cells keep their outlines
# and pins, so no wire changes and one extraction serves every round. A late
# leaf on the fastest cell speeds up its own driver. The session holds the
# functional mode alone, and the ECO's repairs then time the new tree.
set block [ord::get_db_block]
set tolerance 4

source flow/lib/parasitics.tcl
extract_as_signoff $results/balance.def $results/balance.spef

proc routed_groups {clock} {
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

proc faster_cell {inst} {
  if {[regexp {^(BUF.*)_(R|L)$} [[$inst getMaster] getName] -> base flavour]} {
    replace_cell [$inst getName] [expr {$flavour eq "R" ? "${base}_L" : "${base}_SL"}]
    return 1
  }
  return 0
}

proc balance_by_threshold {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    set arrivals [lsort -real [concat {*}[dict values [routed_groups clk]]]]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set moves 0
    dict for {name values} [routed_groups clk] {
      set inst [$block findInst $name]
      if {![regexp {^(BUF.*)_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
      }
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
      if {$offset < -$::tolerance && $flavour ne "R"} {
        replace_cell $name [expr {$flavour eq "SL" ? "${base}_L" : "${base}_R"}]
        incr moves
      } elseif {$offset > $::tolerance} {
        if {[faster_cell $inst]} {
          incr moves
        } else {
          set parent [[[$inst findITerm A] getNet] getFirstOutput]
          if {$parent ne "NULL"} {
            incr moves [faster_cell [$parent getInst]]
          }
        }
      }
    }
    puts [format "ROUTED CLOCK BALANCE round %d: registers %.1f to %.1f ps, mean %.1f ps, %d cells changed" \
      $round [lindex $arrivals 0] [lindex $arrivals end] $target $moves]
    if {$moves == 0} {
      break
    }
  }
}

balance_by_threshold

# Leaves that are still early and already on the slowest cells get delay
# buffers in front of them, one for each 18 ps, routed in place. These are
# mostly the lockup latches on the neighbouring column's partition clock,
# whose small buffers drive long wires.
set arrivals [concat {*}[dict values [routed_groups clk]]]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set delayed 0
global_route -start_incremental
dict for {name values} [routed_groups clk] {
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
  if {$offset < -10 && [string match BUF*_R [[[$block findInst $name] getMaster] getName]]} {
    for {set step 0} {$step < min(3, round(-$offset / 18.0))} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name/A] -buffer_name clock_delay -net_name clock_delay
      incr delayed
    }
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $results/balance_drc.rpt -droute_end_iter 64 -verbose 1
puts "ROUTED CLOCK DELAY $delayed buffers"
extract_as_signoff $results/balance.def $results/balance.spef
balance_by_threshold
