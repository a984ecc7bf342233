source flow/spgemm_top/setup.tcl

read_db $::env(FLOW_FLOORPLAN)
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl

# PORT BUFFERS
# The south ports' wires cross the partitions on M7, where no cell can
# stand. Repair put a buffer on each of them, which could only go to the
# centre channel: 1,400 cells stood in its south half, and the router left
# 686 violations there (run t12). Each south port gets one buffer in the
# spine straight above its pin, and its wire to the pin is left alone by
# repair. The buffers are held during global placement, so that the AXI
# logic gathers along the spine rather than at the channel. The scan ports
# are left to the scan script, which joins them to the chains.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site 54
set row 270
set entry [expr {[[lindex [[$block findRegion link_1] getBoundaries] 0] yMax] + 4 * $row}]
set south_buffers {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  set net [$bterm getNet]
  if {[$pin yMin] > [[$block getDieArea] yMin] || $net eq "NULL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
  } else {
    set iterms [list [$net getFirstOutput]]
  }
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set x [expr {$site * round(([$pin xMin] + [$pin xMax]) / 2.0 / $site)}]
  $buffer setLocation $x [expr {$entry + $row * ([llength $south_buffers] % 8)}]
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
  lappend south_buffers $buffer
}
puts "PORT BUFFERS [llength $south_buffers] in the spine above the south pins"

# GLOBAL PLACEMENT
# Congestion would otherwise let cells swell until the hub is packed to
# 0.99, and legalizing that moved cells by over 100 um after repair.
global_placement -timing_driven -density 0.60 -routability_max_density 0.85
foreach buffer $south_buffers {
  $buffer setPlacementStatus PLACED
}

# SCAN CHAINS
source flow/spgemm_top/scan.tcl

# REPAIR
# scan_en and test_mode are held by case analysis in functional mode, and
# still need their buffer trees for shift.
estimate_parasitics -placement
repair_design {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
repair_timing -setup -repair_tns 100
detailed_placement

# Legalizing the hub moves some repaired cells, so repair once more and
# legalize the few cells that changed. The spine has area to spare, and
# this pass also closes the ends that are within reach.
estimate_parasitics -placement
set_opt_config {*}$::env(FLOW_OPT_CONFIG_OPTIONS)
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/place_hold.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
