source flow/$::env(FLOW_BLOCK)/setup.tcl

# HOLD BUFFERS BY END
# Each chain of hold buffers is followed forward to the pins that it
# feeds, and its buffers are counted by the kind of the first such pin and
# by the kind of the chain's driver.
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

if {![file isfile $::env(FLOW_DB)]} {
  stop "no database $::env(FLOW_DB)"
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[string match scan_in* $pin]} {
      return "partition scan input"
    }
    return "partition link input"
  }
  if {[string match DLL* $master] || [string match DHL* $master]} {
    return "lockup latch D"
  }
  if {[string match SDF* $master] && $pin eq "SI"} {
    return "scan flop SI"
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return "flop D"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  return "logic"
}

proc driver_kind {net} {
  if {$net eq "NULL"} {
    return none
  }
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "input port"
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [expr {[string match scan_out* [[$iterm getMTerm] getName]] ? "partition scan output" : "partition link output"}]
    }
    if {[string match DLL* $master]} {
      return "lockup latch Q"
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return "flop Q"
    }
    return "logic"
  }
  return "none"
}

# CHAINS
# A chain starts at a hold buffer whose input is not driven by another.
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set in_net [input_net $inst]
  set head 1
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set head 0
    }
  }
  if {!$head} {
    continue
  }
  set source [driver_kind $in_net]
  set buffers 0
  set ends {}
  set front [list $inst]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach buffer $front {
      if {[dict exists $seen $buffer]} {
        continue
      }
      dict set seen $buffer 1
      incr buffers
      set net [output_net $buffer]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend ends [pin_kind $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends "output port"
      }
    }
    set front $next
  }
  set end [expr {[llength $ends] ? [lindex [lsort $ends] 0] : "none"}]
  dict incr counts "$source -> $end" $buffers
}

set counted 0
dict for {class buffers} $counts {
  incr counted $buffers
}
if {$counted != $total} {
  stop "counted $counted hold buffers in chains of $total"
}
set lines {}
dict for {class buffers} $counts {
  lappend lines [list $buffers $class]
}
foreach line [lsort -integer -decreasing -index 0 $lines] {
  puts [format "HOLD_CLASS %6d %5.1f%% %s" [lindex $line 0] [expr {100.0 * [lindex $line 0] / $total}] [lindex $line 1]]
}
puts "HOLD_CLASSES total $total"
