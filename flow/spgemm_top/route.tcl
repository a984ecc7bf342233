source flow/spgemm_top/corners.tcl
source flow/lib/route.tcl

read_db $::env(FLOW_CTS)
read_modes
define_scenes
propagate_clocks
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Signals on M2 to M7, and the clock from M4 up, where its wire is as cheap
# as the tree's estimate. On all layers the clock nets took M2 and M3 through
# the crowded spine, and hold failed by 200 ps at global route (run t5).
set_routing_layers -signal $signal_layers -clock M4-M7

# The clock nets are held to M6 and M7, where a wire has about 12 ohm/um
# against 20 on M4, and are routed ahead of the signals. On M4 to M7 the
# trunks in the link strips zigzagged between layers through the crowded
# spine, and the global routes spread the registers' clock arrivals by
# 130 ps, where the tree had been built to 65 ps.
set clock_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
set_net_routing -layers M6-M7 [get_nets $clock_nets]
puts "CLOCK NETS [llength $clock_nets] on M6 and M7"

# GLOBAL ROUTE
clear_overflow
global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose
puts "OVERFLOW first route: [overflow] gcell edges"

# CLOCK BALANCE ON THE GLOBAL ROUTES
source flow/spgemm_top/balance.tcl

# REPAIR
estimate_parasitics -global_routing
report_figures groute
repair_global_route 5 -allow_congestion

# SHIFT CLOCK NETS
# The nets from the divider's clock gates to the column multiplexers are
# clocks only in shift mode, so repair buffers them as data and then leaves
# them alone. Their weak buffers gave the multiplexers' shift inputs 0.34 ns
# of slew at SS, over the 0.32 ns limit (run t17). Each is sized up to a
# BUFx6f, and the moved cells are routed again.
global_route -start_incremental
set block [ord::get_db_block]
set shift_buffers {}
set frontier {}
foreach phase {0 1 2 3} {
  lappend frontier [[$block findInst u_shift_gate$phase.u_icg] findITerm GCLK]
}
while {[llength $frontier]} {
  set frontier [lassign $frontier driver]
  foreach load [[$driver getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend shift_buffers $inst
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          lappend frontier $term
        }
      }
    }
  }
}
foreach inst $shift_buffers {
  if {![regexp {BUFx(6f|8|10|12|16|24)} [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] BUFx6f_ASAP7_75t_R
  }
}
puts "SHIFT CLOCK BUFFERS [llength $shift_buffers]"
detailed_placement
clear_overflow
global_route -end_incremental -allow_congestion
puts "OVERFLOW shift clock nets: [overflow] gcell edges"

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_figures groute_repaired
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 > $results/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/groute_hold.rpt

# CROSSBAR
# The worst path from the R register into each column's two transmitters.
set r_register [get_cells u_read_return.beat_upper*]
for {set column 0} {$column < 4} {incr column} {
  set links [list $column [expr {$column + 4}]]
  set transmitters [get_cells [lmap link $links {string cat "g_link\\\[$link\\\].u_dn_transmitter.*"}]]
  report_checks -from $r_register -to $transmitters -format full_clock -fields {slew cap fanout} -digits 1 \
    > $results/crossbar_column$column.rpt
  set path [find_timing_paths -from $r_register -to $transmitters]
  set start [[ord::get_db_block] findInst [get_full_name [get_property [get_property $path startpoint] instance]]]
  set end [[ord::get_db_block] findInst [get_full_name [get_property [get_property $path endpoint] instance]]]
  puts [format "CROSSBAR column %d: slack %.1f ps from (%.1f, %.1f) to (%.1f, %.1f) um" $column [get_property $path slack] \
    {*}[lmap value [concat [$start getLocation] [$end getLocation]] {expr {$value / 1000.0}}]]
}

write_db $results/groute.odb
write_def $results/groute.def
write_guides $results/groute.guide
