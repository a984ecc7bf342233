source flow/$::env(FLOW_BLOCK)/setup.tcl
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set failures {}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, die %.1f x %.1f um)" \
  [expr {100 * $utilization}] $cell_area $macro_area $width $height]

# PINS
proc port_side {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

# SCAN CHAINS
# A chain runs from scan_in[i] to scan_out[i] through scan flops (SI to QN),
# lockup latches (D to Q) and partitions (scan_in[k] to scan_out[k]), and
# through any buffers and inverters that repair put on the way.
proc chain_reach {net} {
  set steps {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] && [llength $nets] < 10000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend steps [list $inst QN]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend steps [list $inst Q]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend steps [list $inst "scan_out\[$index\]"]
      } elseif {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $steps $ports]
}

# The elements of chain index in order, and the ports that its end reaches.
proc follow_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  while {1} {
    lassign [chain_reach $net] steps ports
    if {[llength $steps] != 1} {
      break
    }
    lassign [lindex $steps 0] inst pin
    lappend elements $inst
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength $elements] > 1000000} {
      return [list $elements {}]
    }
  }
  if {[llength $steps] > 1} {
    lappend ports "[llength $steps] branches"
  }
  return [list $elements $ports]
}

source flow/check/targets_$design.tcl

# ROUTING LAYERS
lassign [split $signal_layers -] lowest highest
check {[layer_number $highest] <= [layer_number $top_layer]} "signal layers $signal_layers reach above $top_layer"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          check {[$layer getRoutingLevel] <= [layer_number $top_supply_layer]} "supply wire on [$layer getName] above $top_supply_layer"
        }
      }
    }
  }
}

# KEEP-OUTS
# No cell other than a tap stands within the halo of a macro.
set halo [expr {round($halo_um * $dbu)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set keep [$macro getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set box [$inst getBBox]
    check {!([$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax])} \
      "[$inst getName] lies in the halo of [$macro getName]"
  }
}


foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FAIL [llength $failures] floorplan and scan targets missed"
  exit 1
}
puts "PASS floorplan and scan targets of $design"
