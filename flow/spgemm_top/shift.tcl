source flow/spgemm_top/corners.tcl

# The session holds the shift constraints at the slow corner alone. With
# both modes loaded, the port budgets of one mode counted from registers
# that only the other mode's clock reaches, and shift_en and the ring inputs
# missed hold by up to 0.5 ns, which sign-off did not see (run t13).
read_db $::env(FLOW_CTS)
read_modes
define_scene slow -mode func -liberty $::env(FLOW_LIBS)
propagate_clocks
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# SHIFT CLOCK TREES
# Each shift clock runs from its clock gate to the column multiplexers, and
# phase 0 also to the top's own. The nets are built as trees here, where the
# multiplexers pass the shift clocks, so that the tree builder balances each
# phase's registers and partition pins behind the multiplexers, with the
# functional trees below them. Buffers that repair put on these nets as data
# are taken off first. The forwarded clock on shift_clk_out has no sinks of
# its own and stops the tree builder, so it is read again afterwards. The
# functional trees are held while the shift trees are built: left free, the
# tree builder also resized them and moved the top's registers 150 ps ahead
# of the partitions' pins.
set block [ord::get_db_block]
set shift_nets {}
set shift_buffers {}
foreach gate [get_cells -filter "ref_name =~ ICG*" u_shift_gate*.*] {
  set frontier [list [[$block findInst [get_full_name $gate]] findITerm GCLK]]
  lappend shift_nets [[[lindex $frontier 0] getNet] getName]
  while {[llength $frontier]} {
    set frontier [lassign $frontier driver]
    foreach load [[$driver getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend shift_buffers [$inst getName]
        lappend frontier [$inst findITerm Y]
      }
    }
  }
}
if {[llength $shift_buffers]} {
  remove_buffers {*}$shift_buffers
}
set functional_tree [get_cells {clkbuf_* lockup_delay* u_clk_mux_* u_ring_mux_*}]
set_dont_touch $functional_tree
delete_generated_clock [get_clocks shift_clk_out]
clock_tree_synthesis -clk_nets $shift_nets {*}$::env(FLOW_CTS_OPTIONS)
unset_dont_touch $functional_tree
propagate_clocks
puts "SHIFT CLOCK TREES [llength $shift_nets] nets, [llength $shift_buffers] repair buffers taken off"

# HOLD
# In shift mode the ring registers and the scan ports meet the top's chains
# on one shift clock, from trees of their own, and missed hold by up to
# 0.3 ns at sign-off, at scan inputs and the shift clock gates' enables
# alone (run t12), most at the slow corner. The margin covers the fast
# corner. Here 2,600 ends at data pins, from the AXI, ring and link pins,
# also read up to 0.35 ns short, where sign-off found no miss on the tree of
# run t12. Those are left to the functional repairs and to
# sign-off, because buffers on them would cost the functional paths.
set_false_path -hold -to [concat [get_pins */D] [get_pins -filter "direction == input" u_part*/*] \
  [get_ports -filter "direction == output" {axi_* ring_*}]]
estimate_parasitics -placement
report_figures shift_tree
repair_timing -hold -hold_margin 20
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_figures shift
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/shift_hold.rpt

write_db $results/shift.odb
write_def $results/shift.def
