source flow/$::env(FLOW_BLOCK)/setup.tcl

set failures {}
set figures {}

# The message comes substituted, because names can hold a dollar sign.
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Appends a figure to the line, or stops if it is not a number.
proc figure {name value {format %.1f}} {
  if {![string is double -strict $value]} {
    stop "$name is not a number: '$value'"
  }
  lappend ::figures $name [format $format $value]
}

# A figure of the partition's line, which must be a number.
proc read_figure {line name} {
  if {![regexp "(?:^| )$name (\\S+)" $line -> value] || ![string is double -strict $value]} {
    stop "no value of $name in $::env(FLOW_PARTITION_FIGURES)"
  }
  return $value
}

# SPECIFICATION
# Utilization and density keep to the floorplan targets' windows.
set hold_share_limit 8.0
set slvt_share_limit 35.0
if {$design eq "spgemm_partition"} {
  set utilization_window {52.0 62.0}
} else {
  set density_limit 70.0
}

# The skew bound is the tree builder's own, which the flow passes it.
if {![regexp {(?:^| )-max_skew ([0-9.]+)} $::env(FLOW_CTS_OPTIONS) -> skew_limit]} {
  stop "no -max_skew in the tree options '$::env(FLOW_CTS_OPTIONS)'"
}

# DATABASE
file delete -force $results/figures.txt
if {![file isfile $::env(FLOW_DB)]} {
  stop "no database $::env(FLOW_DB)"
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

# CELLS
# Fill, taps and macros are left out of the cell count and area. A hold
# buffer is an instance that the hold repair named holdN, and must be a
# buffer; a cell of that name that is not one means the names can no longer
# be trusted.
set cells 0
set cell_area 0.0
set macro_area 0.0
set hold_buffers 0
set hold_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend failures "[$inst getName] is a $name, of no known threshold voltage"
  } elseif {$flavour eq "SL"} {
    incr slvt_cells
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      lappend failures "[$inst getName] is named as a hold buffer but is a $name"
    }
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  stop "no cells in $::env(FLOW_DB)"
}
if {$hold_buffers == 0} {
  stop "no hold buffers found (instances named holdN), though hold repair runs at this level"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure cells $cells %d
figure cell_area_um2 $cell_area
figure hold_buffers $hold_buffers %d
figure hold_area_um2 $hold_area
figure hold_share_pct $hold_share %.2f
figure slvt_cells $slvt_cells %d
figure slvt_share_pct $slvt_share

# UTILIZATION
# The partition as the floorplan targets count it, cells and macros over the
# die; the top as its cells over the spine and channels.
if {$design eq "spgemm_partition"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $die_area}]
  figure utilization_pct $utilization
} else {
  set density [expr {100.0 * $cell_area / ($die_area - $macro_area)}]
  figure density_pct $density
}

# CLOCKS
# Latency at the slow corner in functional mode, from the extracted
# parasitics where the level has them.
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(FLOW_SPEF) ne ""} {
  if {![file isfile $::env(FLOW_SPEF)]} {
    stop "no parasitics $::env(FLOW_SPEF)"
  }
  read_spef $::env(FLOW_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# Clock arrival at a pin, which must have one.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Arrival and name of the clock pin of each of a clock's registers, macros
# left out, earliest first.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals [list [arrival $pin] [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    stop "no registers on $clock"
  }
  return [lsort -real -index 0 $arrivals]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach clock {clk ring_clk} {
  set registers [register_arrivals $clock]
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  set latency($clock) [mean [lmap item $registers {lindex $item 0}]]
  set skew [expr {$latest - $earliest}]
  figure ${clock}_registers [llength $registers] %d
  figure ${clock}_latency_min_ps $earliest
  figure ${clock}_latency_mean_ps $latency($clock)
  figure ${clock}_latency_max_ps $latest
  figure ${clock}_skew_ps $skew
  check {$skew <= $skew_limit} "$clock skew [format %.1f $skew] ps over the tree's bound of $skew_limit ps\
    ([format %.1f $earliest] ps at $earliest_pin, [format %.1f $latest] ps at $latest_pin)"
}

# LEVELS
if {$design eq "spgemm_partition"} {
  # In shift mode the top drives clk and ring_clk with one phase, so the two
  # trees must meet at the same mean arrival.
  set ring_offset [expr {$latency(ring_clk) - $latency(clk)}]
  figure ring_clk_offset_ps $ring_offset
  check {abs($ring_offset) <= $skew_limit} "ring_clk reaches its registers [format %+.1f $ring_offset] ps from clk, over $skew_limit ps"

  # The memories are clocked ahead of the registers' mean arrival.
  set leads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        set lead [expr {$latency(clk) - [arrival $pin]}]
        lappend leads $lead
        check {$lead > 0} "memory clock pin [get_full_name $pin] [format %.1f $lead] ps after the registers' mean"
      }
    }
  }
  if {[llength $leads] == 0} {
    stop "no memory clock pins"
  }
  set leads [lsort -real $leads]
  figure memory_clock_pins [llength $leads] %d
  figure memory_lead_min_ps [lindex $leads 0]
  figure memory_lead_max_ps [lindex $leads end]
} else {
  # The partitions' clock arrivals against the top's registers are judged in
  # the flat engine (check-flat-clocks): the partition's own latency figure
  # counts its stand-alone driving cell, which the top's pin arrival already
  # holds, so a sum of the two read about 25 ps late.
  if {![file isfile $::env(FLOW_PARTITION_FIGURES)]} {
    stop "no partition figures $::env(FLOW_PARTITION_FIGURES)"
  }
  set channel [open $::env(FLOW_PARTITION_FIGURES)]
  set partition_line [string trim [read $channel]]
  close $channel
  set partitions [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
  check {[llength $partitions] == 8} "[llength $partitions] partitions"

  # Threshold voltage share over the engine, with eight partitions.
  set engine_cells [expr {$cells + 8 * [read_figure $partition_line cells]}]
  set engine_slvt [expr {$slvt_cells + 8 * [read_figure $partition_line slvt_cells]}]
  set engine_slvt_share [expr {100.0 * $engine_slvt / $engine_cells}]
  figure engine_slvt_share_pct $engine_slvt_share
  check {$engine_slvt_share <= $slvt_share_limit} "SLVT [format %.1f $engine_slvt_share] % of the engine's cells, over $slvt_share_limit %"
}

# LIMITS
check {$slvt_share <= $slvt_share_limit} "SLVT [format %.1f $slvt_share] % of cells, over $slvt_share_limit %"
if {$design eq "spgemm_partition"} {
  check {$hold_share < $hold_share_limit} "hold buffers [format %.2f $hold_share] % of the cell area, not under $hold_share_limit %"
  lassign $utilization_window low high
  check {$utilization >= $low && $utilization <= $high} "utilization [format %.1f $utilization] % outside $low to $high %"
} else {
  check {$density <= $density_limit} "top cells fill [format %.1f $density] % of the spine and channels, over $density_limit %"
}

# VERDICT
set line "FIGURES $design $figures parasitics $parasitics"
puts $line
set channel [open $results/figures.txt w]
puts $channel $line
close $channel
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS figures of $design"
