source flow/spgemm_top/corners.tcl

read_db $::env(FLOW_PLACED)
read_modes
define_scenes
source $platform/setRC.tcl

# The platform prices clock wires at about 51 ohm/um, while the tree's trunks
# run on M5 at about 19.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The tree waits for each partition's own insertion delay, so that both ends
# of a link see the same clock arrival.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L {*}$::env(FLOW_CTS_OPTIONS)

# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built.
propagate_clocks

# LOCKUP LATCHES ON THE PARTITION CLOCKS
# The exit latches hang on the partitions' clock nets, which the tree
# reaches early by the partition's insertion delay, and the tree builder
# left them about 45 ps ahead of the top's other registers. Each is
# delayed by buffers in front of its clock pin to within 5 ps of the
# registers' mean arrival at the slow corner.
estimate_parasitics -placement
set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[$block findInst [get_full_name [get_property $pin instance]]] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
proc clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[clock_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $term
    }
  }
  return $loads
}
set delayed 0
foreach mux [$block getInsts] {
  if {![string match u_clk_mux_part*.u_mux [$mux getName]]} {
    continue
  }
  foreach term [clock_loads [[$mux findITerm Y] getNet]] {
    if {![string match DLL* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins [[$term getInst] getName]/CLK]
    for {set step 0} {$step < 8 && [get_property $pin arrival_max_rise] < $target - 5} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name lockup_delay -net_name lockup_delay
      estimate_parasitics -placement
      incr delayed
    }
  }
}
puts [format "LOCKUP DELAY %d buffers, registers' mean arrival %.1f ps" $delayed $target]

# CHAIN ORDER
# The top's chains follow the tree's leaves: 3,402 hold buffers at this stage
# on run t22 against 8,530 on run t21.
estimate_parasitics -placement
source flow/lib/scan.tcl
source flow/spgemm_top/restitch.tcl
order_chains_by_clock fast 5.4

# REPAIR
# Setup repair also changes the tree, so the port delays are read again
# from the new mean arrival before hold is repaired and reported.
estimate_parasitics -placement
report_figures tree
repair_timing -setup -repair_tns 100
propagate_clocks
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_figures cts
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/cts_hold.rpt

write_db $results/cts.odb
write_def $results/cts.def
