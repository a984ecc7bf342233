# SPECIFICATION
set top_layer M7
set top_supply_layer M9
set chain_count 16
set halo_um 1.0
set core [$block getCoreArea]

# PARTITIONS
# Two rows of four, the south row unturned and the north row mirrored, with
# channels of 10 um at most and a spine of at least 15 um between the rows,
# grown until the top's cells fit.
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spgemm_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $dbu} {
    check {[$inst getOrient] eq "R0"} "[$inst getName] in the south row is [$inst getOrient]"
    lappend south [list [$box xMin] $inst]
  } else {
    check {[$inst getOrient] eq "MX"} "[$inst getName] in the north row is [$inst getOrient]"
    check {[$core yMax] - [$box yMax] < $dbu} "[$inst getName] is neither on the south nor on the north edge"
    lappend north [list [$box xMin] $inst]
  }
}
check {[llength $south] == 4 && [llength $north] == 4} "[llength $south] partitions in the south row, [llength $north] in the north row"
foreach row [list $south $north] {
  set row [lmap item [lsort -integer -index 0 $row] {lindex $item 1}]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check {$gap <= 10.0} "channel of [format %.2f $gap] um between [$west getName] and [$east getName]"
  }
}
if {[llength $south] && [llength $north]} {
  set spine_bottom [microns [[[lindex $south 0 1] getBBox] yMax]]
  set spine_top [microns [[[lindex $north 0 1] getBBox] yMin]]
  set spine [expr {$spine_top - $spine_bottom}]
  set free_area [expr {$width * $height - [llength $south] * 2 * [microns [[[lindex $south 0 1] getBBox] dx]] * [microns [[[lindex $south 0 1] getBBox] dy]]}]
  set density [expr {$cell_area / $free_area}]
  puts [format "spine %.2f um, top cells at %.1f %% of the spine and channels" $spine [expr {100 * $density}]]
  check {$spine >= 15.0} "spine of [format %.2f $spine] um, under 15 um"
  check {$density <= 0.70} "top cells fill [format %.1f [expr {100 * $density}]] % of the spine and channels"
}

# PINS
# AXI, clock, reset and test pins at the centre of the south edge, ring pins
# at the west end of the spine.
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  if {[string match ring_in_* $name] || [string match ring_out_* $name] || $name eq "ring_clk"} {
    check {[port_side $port] eq "west" && $y >= $spine_bottom && $y <= $spine_top} "ring port $name is not at the west end of the spine"
  } else {
    check {[port_side $port] eq "south" && abs($x - $width / 2) <= 150} "port $name is not at the centre of the south edge"
  }
}

# SCAN CHAINS
# Chains 0 to 7 pass column 0 then column 1, chains 8 to 15 column 3 then
# column 2, each partition between two lockup latches.
set routes {{u_part0 u_part1} {u_part4 u_part5} {u_part3 u_part2} {u_part7 u_part6}}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [follow_chain $index] elements out
  check {"scan_out\[$index\]" in $out} "chain $index reaches {$out}, not scan_out\[$index\]"
  set parts {}
  foreach element $elements position [lsort -integer [lsearch -all $elements *]] {
    if {[[$element getMaster] isBlock]} {
      lappend parts [$element getName]
      set before [lindex $elements [expr {$position - 1}]]
      set after [lindex $elements [expr {$position + 1}]]
      check {$position > 0 && [string match DLL* [[$before getMaster] getName]]} "chain $index enters [$element getName] without a lockup latch"
      check {$after ne "" && [string match DLL* [[$after getMaster] getName]]} "chain $index leaves [$element getName] without a lockup latch"
    } elseif {[string match SDFH* [[$element getMaster] getName]]} {
      incr stitched
    }
  }
  check {$parts eq [lindex $routes [expr {$index / 4}]]} "chain $index passes {$parts}"
}
set plain_flops [lmap inst [$block getInsts] {expr {[string match DFFHQN* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
puts "$stitched of $scan_flops scan flops on chains, plain flops: $plain_flops"
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops are on a chain"
check {[llength [lsearch -all -inline -not -glob $plain_flops u_shift_divider.*]] == 0} "flops outside the divider are not scan flops"
