# CHAIN ORDER BY CLOCK ARRIVAL
# With the tree built, the top segment of each chain is stitched again,
# one tree leaf after another, the leaf with the latest clock at the given
# corner first, and each leaf's flops in rows as at placement. A hop within
# a leaf has no clock path of its own to derate or skew, and a hop between
# leaves goes from a later clock to an earlier one, so that neither needs
# hold buffers. Buffers and inverters
# left without a load are removed. The chains' polarity changes with them,
# which the scan checks read from the netlist.

# The flop or port that drives a net through buffers and inverters.
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return other
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return none
}

# The lockup latch inputs that a net reaches through buffers and inverters.
proc latch_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[[$term getInst] getMaster] getName]
    if {[string match DLL* $master]} {
      lappend found $term
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[latch_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc order_chains_by_clock {scene row_height} {
  set first_scene [[lindex [sta::scenes] 0] name]
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set next [dict create]
  set heads {}
  foreach flop $flops {
    set source [scan_source [[$flop findITerm SI] getNet]]
    if {$source eq "port"} {
      lappend heads $flop
    } elseif {$source ni {none other}} {
      dict set next $source $flop
    }
  }

  set reordered 0
  set leaf_count 0
  set arrivals [dict create]
  foreach head $heads {
    set segment [list $head]
    set flop $head
    while {[dict exists $next $flop]} {
      set flop [dict get $next $flop]
      lappend segment $flop
    }
    if {[llength $segment] < 3} {
      continue
    }

    # The loads of the segment's end, the entry latch among them, move to
    # the new last flop.
    set first_net [[$head findITerm SI] getNet]
    set end_loads [latch_loads [[$flop findITerm QN] getNet]]

    set leaves [dict create]
    set_scene $scene
    foreach inst $segment {
      set clock_net [[$inst findITerm CLK] getNet]
      dict lappend leaves $clock_net $inst
      dict lappend arrivals $clock_net [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set_scene $first_scene
    set keyed {}
    dict for {clock_net insts} $leaves {
      set sum 0.0
      foreach arrival [dict get $arrivals $clock_net] {
        set sum [expr {$sum + $arrival}]
      }
      lappend keyed [list [expr {$sum / [llength $insts]}] $clock_net]
    }
    set order {}
    foreach item [lsort -real -decreasing -index 0 $keyed] {
      lappend order {*}[scan_order [dict get $leaves [lindex $item 1]] $row_height]
    }

    set net [stitch_chain $order $first_net]
    foreach term $end_loads {
      $term disconnect
      $term connect $net
    }
    incr reordered [llength $order]
    incr leaf_count [dict size $leaves]
  }

  # Buffers and inverters that fed only scan inputs now drive nothing.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set out NULL
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set out [$term getNet]
        }
      }
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set found 1
      }
    }
  }
  puts "SCAN ORDER [llength $heads] segments, $reordered flops on $leaf_count leaves, $removed buffers and inverters removed"
}
