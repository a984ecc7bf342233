source flow/spgemm_top/corners.tcl

read_db $::env(FLOW_ROUTED)
read_modes
define_scenes
propagate_clocks
source $platform/setRC.tcl

# SHIFT MODE
# Hold in shift mode is repaired here again, on extracted wires, because the
# repairs after the shift stage moved the trees: sign-off read 178 shift
# ends short by up to 93 ps at SS on run t15, at scan inputs and at the
# partitions' pins. Two kinds of end are left out of the repair, because
# this session reads them otherwise than sign-off, one mode at a time,
# does: the ports whose budgets count from the mean clock arrival, which
# with both modes loaded takes a register that only the functional clock
# reaches, and the AXI and ring outputs, for the same reason. Data pins stay
# in, those of scan flops too: sign-off times them in shift mode, and read
# 16 of them short by up to 22 ps at FF on run t17, where they had been
# left out.
set_mode shift
set_false_path -hold -from [get_ports -filter "direction == input" {axi_* ring_* shift_en rst_n ring_rst_n}]
set_false_path -hold -to [get_ports -filter "direction == output" {axi_* ring_*}]
set_mode func

# ECO
# The last setup, hold and slew misses are repaired on the routed database
# and routed again in place, first on the layout tool's own extraction and
# then in rounds on sign-off's. The two differ most at the scan inputs,
# where sign-off read shift hold 16 ps worse on run t19. On sign-off's
# extraction this session and sign-off read the worst hold end of run t21's
# routed top within 1.0 ps in func at SS and FF, so hold keeps a margin of
# 2 ps there and none on the layout tool's own extraction.
set hold_margin 2
source tools/hooks/eco.tcl
repair_routed 0
check_antennas -report_file $results/antenna.rpt

source flow/lib/parasitics.tcl
source flow/lib/route.tcl
# Slew and load against their limits, as a share of the limit, with the
# case analysis taken off, because sign-off reads the scan enable's slew
# (run t23: nine scan enable pins 0.6 ps over the 0.32 ns limit at SS).
proc limit_share {} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports $::env(FLOW_CASE_PORTS)]
  }
  set_mode func
  set share [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
  propagate_clocks
  return $share
}

# Up to three rounds of repair, each judged on a fresh extraction. Slew and
# load keep 5% of their limits, which covers the timers' difference.
for {set round 1} {1} {incr round} {
  extract_as_signoff $results/eco_$round.def $results/eco_$round.spef
  report_figures eco_signoff_$round
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits [limit_share]
  puts [format "ECO round %d on sign-off's extraction: setup %.1f ps, hold %.1f ps, slew and load %.1f%% of their limits to spare" \
    $round $setup_slack $hold_slack [expr {100.0 * $limits}]]
  if {($setup_slack > -0.05 && $hold_slack >= $hold_margin && $limits >= 0.05) || $round > 3} {
    break
  }
  global_route -start_incremental
  repair_case_nets
  if {$setup_slack <= -0.05} {
    repair_timing -setup
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  clear_overflow
  global_route -end_incremental
  if {[overflow] > 0} {
    error "ECO round $round overflows on [overflow] gcell edges"
  }
  detailed_route -output_drc $results/eco_drc_$round.rpt -droute_end_iter 64
}
check_antennas -report_file $results/antenna_signoff.rpt

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_figures eco
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 > $results/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/eco_hold.rpt

write_db $results/eco.odb
write_def $results/eco.def
