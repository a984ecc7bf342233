source flow/spgemm_top/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Two rows of four partitions on either side of the spine, with channels of
# just under 10 um between the columns. Columns stand on the 48 nm grid of M5,
# so that every partition's pins stay on their tracks, and two rows of margin
# run all round, because rails on the die edge itself get no vias.
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == spgemm_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  error "expected eight partitions, found [llength $partitions]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set track 0.048
set channel [expr {$track * floor(10.0 / $track)}]
set margin 0.54

# The spine starts at 15 um and grows, a row at a time, until the top's own
# cells fill the spine and the channels to 60 % at most. Scan flops and
# repair add about 27 % to the synthesized area, which is allowed for here.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set row_height 0.27
set channel_area [expr {6 * $channel * $partition_height}]
set spine_width [expr {4 * $partition_width + 3 * $channel}]
set growth 1.3
set spine [expr {max(15.12, $row_height * ceil(($growth * $cell_area / 0.60 - $channel_area) / $spine_width / $row_height))}]
set column_start [expr {$track * ceil($margin / $track)}]
set width [expr {4 * $partition_width + 3 * $channel + 2 * $column_start}]
set height [expr {2 * $partition_height + $spine + 2 * $margin}]
puts "OUTLINE top cells $cell_area um2, partitions $partition_width x $partition_height um, channels $channel um, spine $spine um, die $width x $height um"
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# u_part0 to u_part3 west to east in the south row, unturned, and u_part4 to
# u_part7 above them in the north row, mirrored, so every pin edge faces the
# spine.
set spine_bottom [expr {$margin + $partition_height}]
set spine_top [expr {$spine_bottom + $spine}]
foreach name $partitions index {0 1 2 3 4 5 6 7} {
  set x [expr {$column_start + ($index % 4) * ($partition_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $margin] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1 -halo_width_y 1

# SCAN FLOPS
# The divider and its synchronizer stay out of scan, so that shift data can
# never stop the clock that shifts it.
puts "SCAN swapped [swap_scan_flops scan_en {u_shift_divider.*}] flops"

# POWER GRID
# Rails on M1 and M2 and straps on M5 feed the spine and the channels. M7
# straps cross every partition's M6 supply pins, and M8 and M9 carry the
# current from the bumps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M7}
add_pdn_connect -grid core -layers {M7 M8}
# The kit's rules want V6 and V8 cuts further apart than the default arrays.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells spgemm_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

set_routing_layers -signal $signal_layers -clock $signal_layers

# PINS
# AXI, clock, reset and test pins on M7 at the centre of the south edge, the
# clock in their middle; ring pins on M4 at the west end of the spine.
set centre [expr {$width / 2}]
set west_ports [port_names {axi_aw* axi_w* axi_b*}]
set east_ports [port_names {axi_ar* axi_r*}]
set test_ports [port_names {rst_n ring_rst_n test_mode scan_en shift_en scan_in* scan_out* shift_clk_out}]
place_pin_row $west_ports south M7 [expr {$centre - 125}] [expr {$centre - 4}]
place_pin_row {clk} south M7 [expr {$centre - 1}] [expr {$centre + 1}]
place_pin_row $test_ports south M7 [expr {$centre + 4}] [expr {$centre + 12}]
place_pin_row $east_ports south M7 [expr {$centre + 14}] [expr {$centre + 125}]
place_pin_row [port_names {ring_clk ring_in_* ring_out_*}] west M4 [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
