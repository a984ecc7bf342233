# SCAN INERTNESS
# Proves on a routed netlist that, with scan_en held low, the scan data
# entering a level reaches no register, memory or clock, which is what the
# false paths of the functional and capture constraints claim for the scan
# paths into and out of the partitions.
#
# The data is traced forward from its start pins through every cell that is
# not sequential, unless logic values under the case analysis hold the
# cell's output constant. It may end only at
#  - a scan flop's scan input whose scan enable is held at 0,
#  - a partition's scan input (the partition's own run of this check proves
#    that it reaches nothing there),
#  - the top's scan_out ports, which carry no tester data outside shift
#    mode, and
#  - a lockup latch's data pin, through which it is traced on.
# Anything else it reaches fails the check, as does a start pin that is
# missing, a cell that the netlist does not link, or a trace that ends
# nowhere.
#
# FLOW_LEVEL is partition or top, FLOW_NETLIST the routed netlist and
# FLOW_LIBS its libraries; the partition's timing view comes among them for
# the top.

set level $::env(FLOW_LEVEL)
set design [expr {$level eq "top" ? "spgemm_top" : "spgemm_partition"}]
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc name {object} {
  return [get_full_name $object]
}
proc ref {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}
proc port_name {pin} {
  return [get_property $pin lib_pin_name]
}

# Sequential cells and macros end the trace; every other cell passes it on.
proc is_sequential {cell_ref} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|fake|spgemm_partition)} $cell_ref]
}

proc trace {start_pins mode} {
  set queue $start_pins
  set seen [dict create]
  set counts [dict create nets 0 blocked 0 partitions 0 ports 0 latches 0]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach net [get_nets -quiet -of_objects $driver] {
      if {[dict exists $seen [name $net]]} {
        continue
      }
      dict set seen [name $net] 1
      dict incr counts nets
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "output"} {
          continue
        }
        if {$::level eq "top" && [string match {scan_out\[*\]} [name $port]]} {
          dict incr counts ports
        } else {
          fail "$mode: scan data reaches output port [name $port]"
        }
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell_ref [ref $pin]
        set pin_name [port_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[string match SDF* $cell_ref]} {
          set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
          set value [sta::pin_sim_logic_value $enable]
          if {$pin_name eq "SI" && $value eq "0"} {
            dict incr counts blocked
          } else {
            fail "$mode: scan data reaches [name $pin] ($cell_ref, scan enable at $value)"
          }
        } elseif {$cell_ref eq "spgemm_partition"} {
          if {$::level eq "top" && [string match {scan_in\[*\]} $pin_name]} {
            dict incr counts partitions
          } else {
            fail "$mode: scan data reaches [name $pin]"
          }
        } elseif {[string match DLL* $cell_ref] && $pin_name eq "D"} {
          dict incr counts latches
          lappend queue [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
        } elseif {[is_sequential $cell_ref]} {
          fail "$mode: scan data reaches [name $pin] ($cell_ref)"
        } else {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::pin_sim_logic_value $output] eq "X"} {
              lappend queue $output
            }
          }
        }
      }
    }
  }
  return $counts
}

# START PINS
# At the partition, its scan input ports. At the top, the partitions' scan
# outputs.
if {$level eq "top"} {
  set starts [get_pins -quiet {u_part*/scan_out[*]}]
  set expected 32
} else {
  set starts [get_ports -quiet {scan_in[*]}]
  set expected 4
}
if {[llength $starts] != $expected} {
  fail "found [llength $starts] start pins, not $expected"
}

# The partition has no test_mode port; at the top both of its values are
# tried, as in func and capture mode.
set_case_analysis 0 [get_ports scan_en]
set modes [expr {$level eq "top" ? {func 0 capture 1} : {func {}}}]
foreach {mode test_mode} $modes {
  if {$test_mode ne ""} {
    if {$mode ne "func"} {
      unset_case_analysis [get_ports test_mode]
    }
    set_case_analysis $test_mode [get_ports test_mode]
  }
  set counts [trace $starts $mode]
  puts "$mode: [dict get $counts nets] nets traced; ended at [dict get $counts blocked] held scan inputs,\
    [dict get $counts partitions] partition scan inputs, [dict get $counts ports] scan_out ports;\
    [dict get $counts latches] lockup latches passed"
  if {[dict get $counts blocked] + [dict get $counts partitions] + [dict get $counts ports] == 0} {
    fail "$mode: the trace ended nowhere"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "SCAN INERT FAIL $level: [llength $failures] findings"
} else {
  puts "SCAN INERT PASS $level"
}
