source flow/lib/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# A lockup latch on the launching clock, placed at the given pin, from the
# net given; returns its output net.
proc lockup_latch {name clock_net data_net near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::latch_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm VDD] connect [$block findNet VDD]
  [$latch findITerm VSS] connect [$block findNet VSS]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  set box [$near getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $output
}

# Joins a partition's scan pin to a net, in place of its tie.
proc connect_partition_pin {inst pin net} {
  set term [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# ENGINE CHAINS
# Chain n passes a segment of top flops, then chain n of two partitions of
# one row, stepping between adjacent phases only: column 0 then column 1, or
# column 3 then column 2. A lockup latch on the launching clock sits at every
# partition chain's entry and exit. Chains 0 to 7 end on one more top flop,
# so that every scan_out leaves on shift_clk0.
set routes {
  {u_part0 u_part1 1} {u_part4 u_part5 1} {u_part3 u_part2 0} {u_part7 u_part6 0}
}
set top_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]

# Distance between an instance and a pin, in database units.
proc distance {inst term} {
  set a [$inst getBBox]
  set b [$term getBBox]
  return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

# The closing flop of chains 0 to 7 is the top flop nearest the exit of the
# chain's second partition.
set closing {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [lindex $routes [expr {$chain / 4}]] first second
  set exit [[$block findInst $second] findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set nearest [lindex [lsort -integer -index 0 [lmap inst $top_flops {list [distance $inst $exit] $inst}]] 0 1]
  lappend closing $nearest
  set top_flops [lsearch -all -inline -not -exact $top_flops $nearest]
}

# Top segments by column: the eight west sixteenths of the top flops feed the
# chains into columns 0 and 1, the eight east ones those into columns 3 and 2.
set by_x [lmap item [lsort -integer -index 0 [lmap inst $top_flops {list [[$inst getBBox] xMin] $inst}]] {lindex $item 1}]
set segments [lmap group [split_even $by_x 16] {scan_order $group 5.4}]

for {set chain 0} {$chain < 16} {incr chain} {
  lassign [lindex $routes [expr {$chain / 4}]] first second closes
  set index [expr {$chain % 4}]
  set segment [lindex $segments $chain]
  set net [stitch_chain $segment [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set launch [[[lindex $segment end] findITerm CLK] getNet]
  foreach part [list $first $second] {
    set inst [$block findInst $part]
    set net [lockup_latch "scan_entry_${chain}_$part" $launch $net [$inst findITerm "scan_in\[$index\]"]]
    connect_partition_pin $part "scan_in\[$index\]" $net
    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${part}_scan_out_$index"]
      [$inst findITerm "scan_out\[$index\]"] connect $net
    }
    set launch [[$inst findITerm clk] getNet]
    set net [lockup_latch "scan_exit_${chain}_$part" $launch $net [$inst findITerm "scan_out\[$index\]"]]
  }
  if {$closes} {
    set net [stitch_chain [list [lindex $closing $chain]] $net]
  }
  drive_port "scan_out\[$chain\]" $net
  puts "SCAN chain $chain: [expr {[llength [lindex $segments $chain]] + $closes}] top flops, $first and $second"
}
