# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires beside them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# HAND-OFF
# The parasitics are extracted as sign-off extracts them.
write_db $results/final.odb
write_verilog $results/final.v
write_sdc $results/final.sdc
source flow/lib/parasitics.tcl
extract_as_signoff $results/final.def $results/final.spef

# REPORTS
report_design_area
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures final
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 > $results/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/final_hold.rpt
foreach scene [expr {"shift" in $::modes ? {slow fast shift_slow shift_fast} : {slow fast}}] {
  report_checks -path_delay min_max -scenes $scene -digits 1 > $results/final_$scene.rpt
}
