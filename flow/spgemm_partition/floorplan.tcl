source flow/spgemm_partition/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the synthesized cells and the memories at 52 %. The die is a
# 1.4:1 rectangle whose long side is the pin edge, two rows wider than the
# core all round, because rails on the die edge itself get no vias.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set margin [expr {2 * $row_height}]
# Solves (1.4 h - 2 margin) (h - 2 margin) = core area for the die height h.
set height [expr {(2 * $margin * 2.4 + sqrt(pow(2 * $margin * 2.4, 2) - 4 * 1.4 * (4 * $margin * $margin - $core_area))) / (2 * 1.4)}]
set height [expr {2 * $row_height * round($height / (2 * $row_height))}]
set width [expr {$site_width * round(1.4 * $height / $site_width)}]
puts "OUTLINE cells $cell_area um2, memories $macro_area um2, die $width x $height um"
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# LIST BUFFER MEMORIES
# Three mirrored pairs along the south edge, in the order in which the data
# arrive: mask, A fiber, accumulator. The west memory of each pair is flipped
# so that both pin edges face the channel between them, which opens north onto
# the logic. The channel carries 2 x 267 pins out on M4, their turns onto M3
# and M5, and the hold buffers that the memory inputs need.
set channel 20.0
set memories {}
foreach store {mask a acc} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match "u_${store}_*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lappend memories {*}[lsort $found]
}
set all_memories [get_cells -filter "ref_name == fakeram_256x128" *]
if {[llength $memories] != [llength $all_memories] || [llength $memories] != 6} {
  error "expected six list buffer memories in three stores, found [llength $all_memories]"
}
set memory_width [expr {double([[[$block findInst [lindex $memories 0]] getMaster] getWidth]) / $dbu}]
set memory_height [expr {double([[[$block findInst [lindex $memories 0]] getMaster] getHeight]) / $dbu}]
foreach {west east} $memories centre [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}]] {
  place_macro -macro_name $west -location [list [expr {$centre - $channel / 2 - $memory_width}] $margin] -orientation MY
  place_macro -macro_name $east -location [list [expr {$centre + $channel / 2}] $margin] -orientation R0
}

# The strips between the backs of two pairs are too narrow and deep to feed or
# to route well, so the placer leaves them to the end cells.
set pairs [lsort -real -index 0 [lmap name $memories {
  set box [[$block findInst $name] getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}]]
foreach {west east} [lrange $pairs 1 end-1] {
  create_blockage -region [list [lindex $west 1] $margin [lindex $east 0] [expr {$margin + $memory_height}]] -soft
}

# PIN PLAN
# All ports are on the north edge, on M5, west to east: ring input, scan,
# down link, clock and reset, up link, ring output. The link groups sit at the
# middle of the edge, below the partition's column in the top's spine. Spans
# are shares of the edge.
set down_link {0.22 0.48}
set pin_plan [list \
  {ring_clk ring_rst_n ring_in_*}  0.02  0.16 \
  {scan_en scan_in* scan_out*}     0.17  0.21 \
  {dn_*}                           {*}$down_link \
  {clk rst_n}                      0.485 0.515 \
  {up_*}                           0.52  0.78 \
  {ring_out_*}                     0.84  0.98 \
]

# B FIFO REGISTER FILES
# One on each side of the down link receiver, below the dn_ pins, with their
# pin edges towards the receiver between them.
set fifos [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {get_full_name $cell}]]
if {[llength $fifos] != 2} {
  error "expected two B FIFO register files, found [llength $fifos]"
}
set fifo_master [[$block findInst [lindex $fifos 0]] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set fifo_y [expr {$height - $margin - 5.4 - $fifo_height}]
place_macro -macro_name [lindex $fifos 0] -location [list [expr {[lindex $down_link 0] * $width - 2.0 - $fifo_width}] $fifo_y] -orientation MY
place_macro -macro_name [lindex $fifos 1] -location [list [expr {[lindex $down_link 1] * $width + 2.0}] $fifo_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2

# SCAN FLOPS
puts "SCAN swapped [swap_scan_flops scan_en] flops"

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, pins on M6. The M6 straps keep
# their pitch over the memories, whose lower halves draw their current through
# them. The M5 straps stand 2.7 um apart: at 5.4 um the short rows beside the
# register files dropped 5.5 mV, over twice the partition's share.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro -default
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# RESERVED M6 BAND
# The third of the M6 tracks farthest from the pin edge belongs to the top's
# memory buses. It is closed to the partition's signals, and the power straps
# drawn above stay in it.
set band_top [expr {$height / 3.0}]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 0 0 [expr {round($width * $dbu)}] [expr {round($band_top * $dbu)}]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $signal_layers

# PINS
foreach {patterns from to} $pin_plan {
  place_pin_row [port_names $patterns] north M5 [expr {$from * $width}] [expr {$to * $width}]
}

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
