# SPECIFICATION
set top_layer M6
set top_supply_layer M6
set chain_count 4
set halo_um 2.0

# OUTLINE
check {abs($width / $height - 1.4) < 0.01} "outline is [format %.3f [expr {$width / $height}]]:1, not 1.4:1"
check {$utilization >= 0.52 && $utilization <= 0.62} "utilization [format %.1f [expr {100 * $utilization}]] % outside 52 to 62 %"

# PINS
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set layers [lsort -unique [lmap box [[lindex [$port getBPins] 0] getBoxes] {[$box getTechLayer] getName}]]
  check {[port_side $port] eq "north"} "port [$port getName] is on the [port_side $port] edge"
  check {$layers eq "M5"} "port [$port getName] is on $layers"
}

# MEMORIES
# Six list buffers on the south edge, unrotated, in mirrored pairs whose pin
# edges face each other; two B FIFOs nearer the pin edge than the logic band.
set memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend memories [list [[$inst getBBox] xMin] $inst]
    }
    fakeregfile_128x64 {
      check {[microns [[$inst getBBox] yMin]] > $height / 2} "[$inst getName] is far from the pin edge"
      check {[$inst getOrient] in {R0 MY}} "[$inst getName] is turned [$inst getOrient]"
    }
  }
}
check {[llength $memories] == 6} "[llength $memories] list buffer memories"
foreach {west east} [lmap item [lsort -integer -index 0 $memories] {lindex $item 1}] {
  check {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} \
    "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] do not face each other"
  set core [$block getCoreArea]
  check {[[$west getBBox] yMin] - [$core yMin] < $dbu && [[$east getBBox] yMin] - [$core yMin] < $dbu} \
    "[$west getName] and [$east getName] are not on the south edge"
}

# RESERVED M6 BAND
# The third of the die farthest from the pin edge is closed to signals on M6.
set band_closed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= [$die yMin] && [microns [$box yMax]] >= $height / 3 - 0.5
      && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    set band_closed 1
  }
}
check {$band_closed} "no M6 routing blockage over the south third"
set m6_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [microns [$box yMax]] < $height / 3} {
        incr m6_straps
      }
    }
  }
}
check {$m6_straps >= 2 * int($height / 3 / 5.4)} "only $m6_straps M6 supply straps in the reserved band"

# SCAN CHAINS
set stitched 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [follow_chain $index] flops out
  check {"scan_out\[$index\]" in $out} "chain $index reaches {$out}, not scan_out\[$index\]"
  check {[llength $flops] && ![string match *stage1* [[lindex $flops end] getName]]} "chain $index ends on a synchronizer's first stage"
  incr stitched [llength $flops]
  lappend lengths [llength $flops]
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set plain_flops [llength [lmap inst [$block getInsts] {expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
puts "chains $lengths, $scan_flops scan flops, $plain_flops plain flops"
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops are on a chain"
check {$plain_flops == 0} "$plain_flops flops are not scan flops"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths differ"
