source flow/lib/scan.tcl

# SCAN CHAINS
# Four chains of equal length, stitched by location. The ring domain's flops
# close the last chain, so that each chain crosses between the two clocks at
# most once. In shift mode both clock pins carry the same phase.
set core_flops [scan_order [scan_flops_on clk] 5.4]
set ring_flops [scan_order [scan_flops_on ring_clk] 5.4]
set chains [split_even [concat $core_flops $ring_flops] 4]

foreach flops $chains index {0 1 2 3} {
  # A chain never ends on the first stage of a synchronizer.
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }
  set first [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set last [stitch_chain $flops $first]
  drive_port "scan_out\[$index\]" $last
  puts "SCAN chain $index: [llength $flops] flops"
}
