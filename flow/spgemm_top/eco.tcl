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
# Sign-off extracts the wires otherwise than this session and read shift
# hold 16 ps worse at a scan input on run t19 (-5.3 ps at SS where the
# flow's extraction read +10.7 ps), so the scan inputs' paths are repaired
# as if the tester launched 20 ps early. A hold margin of 20 ps on every
# shift path instead (run t20) took 6,400 more buffers and left the links'
# paths into the partitions' pins short.
set_mode shift
set_input_delay -clock shift_clk_out -min -20 [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports -filter "direction == input" {axi_* ring_* shift_en rst_n ring_rst_n}]
set_false_path -hold -to [get_ports -filter "direction == output" {axi_* ring_*}]
set_mode func

# ECO
# The last setup, hold and slew misses are repaired on the routed database
# and routed again in place. The hold margin is 10 ps: sign-off read a ring
# register's scan input 1.1 ps short at FF on run t18, where the flow had
# read it over the margin of 5 ps then.
source tools/hooks/eco.tcl
repair_routed 10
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
