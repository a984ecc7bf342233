source flow/spgemm_top/corners.tcl

read_db $::env(FLOW_ROUTED)
read_modes
define_scenes
propagate_clocks
source $platform/setRC.tcl

# ECO
# The last setup, hold and slew misses are repaired on the routed database
# and routed again in place.
source tools/hooks/eco.tcl
repair_routed 5
check_antennas -report_file $results/antenna.rpt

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
