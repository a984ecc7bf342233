source flow/spgemm_top/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design

# Settings of the layout tool's own stand in tools/hooks, and are kept in
# the database for the later stages.
set hook tools/hooks/$design.tcl
if {[file exists $hook]} {
  source $hook
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Two rows of four partitions on either side of the spine, with channels of
# just under 10 um between the columns. Columns stand on the 48 nm grid of M5,
# so that every partition's pins stay on their tracks, and two rows of margin
# run all round, because rails on the die edge itself get no vias. The
# partition is no whole number of tracks wide, so the column pitch is taken
# on the grid and the channel is what remains; with the channel on the grid
# instead, the pins of columns 1 to 3 lay off the top's tracks, and the
# router found no access to 2,298 of them.
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == spgemm_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  error "expected eight partitions, found [llength $partitions]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set track 0.048
set column_pitch [expr {$track * floor(($partition_width + 10.0) / $track)}]
set channel [expr {$column_pitch - $partition_width}]
set margin 0.54

# The spine starts at 15 um and grows, a row at a time, until the top's own
# cells fill the spine and the channels to 20 % at most. Scan flops, repair,
# the clock tree and hold buffers add about half to the synthesized area,
# which is allowed for here. The limit is set by the wires, not the cells:
# horizontal tracks exist only in the spine and the partitions' open M6
# bands, and a 38 um spine at 36 % overflowed along its whole length (run t3).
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
set growth 1.5
set spine [expr {max(15.12, $row_height * ceil(($growth * $cell_area / 0.20 - $channel_area) / $spine_width / $row_height))}]
set column_start [expr {$track * ceil($margin / $track)}]
set width [expr {4 * $partition_width + 3 * $channel + 2 * $column_start}]

# The die may not outgrow the outline at RTL freeze (260,600 um2), so the
# spine stops at the last whole row under it, and the density rises a little
# above 20 % instead.
set die_area_limit 260600.0
set spine_limit [expr {$row_height * floor(($die_area_limit / $width - 2 * $partition_height - 2 * $margin) / $row_height + 1e-6)}]
set spine [expr {min($spine, $spine_limit)}]
set density [expr {$growth * $cell_area / ($channel_area + $spine_width * $spine)}]
set height [expr {2 * $partition_height + $spine + 2 * $margin}]
puts "OUTLINE top cells $cell_area um2, partitions $partition_width x $partition_height um, channels $channel um, spine $spine um (limit $spine_limit), density [format %.1f [expr {100 * $density}]] %, die $width x $height um"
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

# LINK ENDS AND R REGISTER
# Each link end stands in a strip along its partition's pin edge, as wide as
# the partition, so that the link wires run straight across. Left free, the
# placer pulls all eight transmitters onto the R register, because each reads
# the whole beat, and every link then runs the length of the spine.
#
# The R register stands in the spine above the R channel pins, whose wires
# come up on M7 over column 2. Placed in the centre channel instead, beside
# the south band, its fanout buffers filled the channel above it, where no
# horizontal track leads out (run t3).
#
# A region is closed to all other cells, so each is only as large as its
# members need at 35 % (the R register at 30 %), which leaves room for the
# buffers that repair puts beside them (run t6 found no room in the rows).
# The regions are drawn after the scan swap, which makes the flops anew.
proc member_area {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc keep_in {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x1 y1 x2 y2
  puts [format "REGION %s: %d cells at %.0f %% in (%.1f %.1f) (%.1f %.1f) um" $name [llength $members] \
    [expr {100 * [member_area $members] / (($x2 - $x1) * ($y2 - $y1))}] {*}$box]
}

set strip_height 0.0
for {set link 0} {$link < 8} {incr link} {
  set members [lmap inst [$block getInsts] {expr {[regexp "^g_link\\\\?\\\[$link\\\\?\\\]\\." [$inst getName]] ? $inst : [continue]}}]
  set strip [expr {$row_height * ceil([member_area $members] / 0.35 / $partition_width / $row_height)}]
  set strip_height [expr {max($strip_height, $strip)}]
  set x [expr {$column_start + ($link % 4) * ($partition_width + $channel)}]
  if {$link < 4} {
    keep_in link_$link [list $x $spine_bottom [expr {$x + $partition_width}] [expr {$spine_bottom + $strip}]] $members
  } else {
    keep_in link_$link [list $x [expr {$spine_top - $strip}] [expr {$x + $partition_width}] $spine_top] $members
  }
}
set members [lmap inst [$block getInsts] {expr {[string match u_read_return.* [$inst getName]] ? $inst : [continue]}}]
# The R register's region stays clear of the strips: where they overlapped,
# 31 of its hold buffers stood in a strip's region (run t12).
set r_bottom [expr {$spine_bottom + $strip_height}]
set r_top [expr {$spine_top - $strip_height}]
set r_width [expr {$track * ceil([member_area $members] / 0.30 / ($r_top - $r_bottom) / $track)}]
set r_centre [expr {$width / 2 + 70}]
keep_in r_register [list [expr {$r_centre - $r_width / 2}] $r_bottom [expr {$r_centre + $r_width / 2}] $r_top] $members

# CHANNELS
# M2 to M5 are closed over the partitions, so a cell in a channel can leave
# it only up or down the channel. Soft blockages keep the placer's cells in
# the spine, and still take the repair buffers that long wires need there.
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$column_start + ($column + 1) * $partition_width + $column * $channel}]
  foreach {y1 y2} [list $margin $spine_bottom $spine_top [expr {$height - $margin}]] {
    set box [lmap value [list $x1 $y1 [expr {$x1 + $channel}] $y2] {expr {round($value * $dbu)}}]
    [odb::dbBlockage_create $block {*}$box] setSoft
  }
}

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
# Each M7 strap stands over an M5 strap of its own net, four M5 pitches
# apart, so that every M7 strap has vias down to the rails. With VDD and VSS
# side by side, the VSS straps met no VSS strap on M5, and the spine's cells
# found ground only through their rails (11 V of static drop).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.348 -pitch 10.8 -offset 2.788
# The current spreads from each bump through M8 and M9, which took two thirds
# of the drop at the die corners farthest from a bump of the rail. They carry
# no signals, so their straps stand at the wide-metal spacing of 1.0 um, and
# each rail covers 31 % of both layers.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
# Each rail via to an M5 strap leaves a pad on M4. Kept on the M4 tracks, a
# pad closes one track rather than two, and every M5 strap is a column that
# all wires along the spine must cross.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
# M5 and M7 straps run parallel, so where they overlap the via between them
# would be a solid M6 wall across the spine every 10.8 um, and no wire could
# run along the spine on M6. Split into single cuts 1.024 um apart, the stack
# leaves 15 of every 16 M6 tracks open.
add_pdn_connect -grid core -layers {M5 M7} -split_cuts {M6 1.024}
add_pdn_connect -grid core -layers {M7 M8}
# The kit's rules want V6 and V8 cuts further apart than the default arrays.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells spgemm_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# The M5 straps under the M7 straps ran to within 0.1 um of the partitions'
# pin edges, where the wires leave the pins on M5, and left 206 violations
# that detailed routing could not move (run t13). They now end 1.35 um
# inside the spine, as the other M5 straps do, and their vias and via pads
# below M7 there go with them.
proc trim_straps {bottom top reach} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set near [expr {$reach / 3}]
  set trimmed {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} {
          continue
        }
        set y1 [$sbox yMin]
        set y2 [$sbox yMax]
        set new_y1 [expr {$y1 >= $bottom && $y1 < $bottom + $near ? $bottom + $reach : $y1}]
        set new_y2 [expr {$y2 <= $top && $y2 > $top - $near ? $top - $reach : $y2}]
        if {$new_y1 != $y1 || $new_y2 != $y2} {
          odb::dbSBox_create $swire $m5 [$sbox xMin] $new_y1 [$sbox xMax] $new_y2 [$sbox getWireShapeType]
          lappend trimmed [list $net_name [$sbox xMin] [$sbox xMax]]
          odb::dbSBox_destroy $sbox
        }
      }
    }
  }
  set pads [lmap name {M3 M4 M6} {$tech findLayer $name}]
  set removed 0
  foreach strap $trimmed {
    lassign $strap net_name x1 x2
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= $x1 || [$sbox xMin] >= $x2} {
          continue
        }
        if {!([$sbox yMax] > $bottom && [$sbox yMin] < $bottom + $reach) && !([$sbox yMax] > $top - $reach && [$sbox yMin] < $top)} {
          continue
        }
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set below_m7 [expr {[[$via getBottomLayer] getName] in {M2 M3 M4 M5 M6}}]
        } else {
          set below_m7 [expr {[$sbox getTechLayer] in $pads}]
        }
        if {$below_m7} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  puts "STRAPS [llength $trimmed] M5 straps trimmed at the pin edges, $removed vias and pads removed"
}
trim_straps [expr {round($spine_bottom * $dbu)}] [expr {round($spine_top * $dbu)}] [expr {round(1.35 * $dbu)}]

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
