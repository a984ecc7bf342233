source flow/spgemm_top/corners.tcl
source flow/lib/parasitics.tcl
source flow/lib/route.tcl

read_db $::env(FLOW_ROUTED)
read_modes
define_scene slow -mode func -liberty $::env(FLOW_LIBS)
propagate_clocks
source $platform/setRC.tcl

# SHIFT HOLD AT THE DATA PORTS
# The ECO leaves the ring and AXI inputs out of shift hold repair, because
# this tool's timer reads them 120 ps or more short where sign-off's reads a
# few ps: it takes no common path pessimism off a budget that counts from a
# reference register. Those ends are read here by the open tool's timer at
# the slow and at the fast corner, and each end under the margin at either
# gets a delay buffer at its data pin for every 12 ps it lacks at its worse
# corner, routed in place. The margin covers the choice of reference
# register: on run t25 this session and sign-off took two registers 6.6 ps
# apart, and read ring_in_data[23] +3.6 and -3.1 ps.
set hold_margin 10
set buffer_step 12

# This timer passes no rising edge through an ICG whose SE is held at 1, so
# with scan_en held high the registers behind the functional clock gates
# have no clock and their ends are not read at all (run r2's sign-off missed
# hold at one of them, axi_rdata[267] into u_read_return.beat_upper[267]).
# The port hold sessions therefore leave scan_en free and hold the clock
# multiplexers' selects, which scan_en drives with test_mode, at 1 in its
# place. A free scan_en also keeps each scan flop's D and SI checks both in.
set port_hold_sdc $results/port_hold.sdc
set file [open $port_hold_sdc w]
puts $file "source $::env(FLOW_SDC)"
puts $file {unset_case_analysis [get_ports scan_en]}
puts $file {set selects [get_pins -hierarchical {*_mux_*.u_select_n/A *_mux_*.u_mux/A2}]}
puts $file {if {![llength $selects]} { error "no clock multiplexer select found" }}
puts $file {set_case_analysis 1 $selects}
close $file

proc port_hold_misses {round} {
  extract_as_signoff $::results/eco_shift_$round.def $::results/eco_shift_$round.spef
  set ::env(FLOW_PORT_HOLD_SDC) $::port_hold_sdc
  set ::env(FLOW_PORT_HOLD_PORTS) {axi_* ring_*}
  set ::env(FLOW_PORT_HOLD_MARGIN) $::hold_margin
  set worst [dict create]
  foreach {corner libs} [list slow $::env(FLOW_LIBS) fast $::env(FLOW_LIBS_FAST)] {
    set ::env(FLOW_PORT_HOLD_LIBS) $libs
    set ::env(FLOW_PORT_HOLD_OUT) $::results/port_hold_${round}_$corner.txt
    exec openroad -no_splash -no_init -threads 4 -exit flow/lib/port_hold.tcl > $::results/port_hold_${round}_$corner.log 2>@1
    set file [open $::env(FLOW_PORT_HOLD_OUT)]
    foreach line [split [read $file] \n] {
      if {[string match "#*" $line]} {
        puts "PORT HOLD round $round $corner: [string range $line 2 end]"
      } elseif {[llength $line] == 3} {
        lassign $line pin port slack
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 1]} {
          dict set worst $pin [list $port $slack]
        }
      } elseif {$line ne ""} {
        error "unparsed line in $::env(FLOW_PORT_HOLD_OUT): $line"
      }
    }
    close $file
  }
  set misses {}
  dict for {pin miss} $worst {
    lappend misses $pin {*}$miss
  }
  return $misses
}

for {set round 1} {1} {incr round} {
  set misses [port_hold_misses $round]
  if {![llength $misses] || $round > 3} {
    break
  }
  global_route -start_incremental
  set buffers 0
  foreach {pin port slack} $misses {
    for {set step 0} {$step < ceil(($hold_margin - $slack) / double($buffer_step))} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name port_hold -net_name port_hold
      incr buffers
    }
    puts [format "PORT HOLD %s from %s: %.2f ps" $pin $port $slack]
  }
  detailed_placement
  clear_overflow
  global_route -end_incremental
  if {[overflow] > 0} {
    error "port hold repair overflows on [overflow] gcell edges"
  }
  detailed_route -output_drc $results/eco_shift_drc_$round.rpt -droute_end_iter 64
  puts "PORT HOLD round $round: $buffers delay buffers"
}
if {[llength $misses]} {
  puts "PORT HOLD [expr {[llength $misses] / 3}] ends still under the margin"
}
check_antennas -report_file $results/antenna.rpt

# REPORTS
report_design_area
report_figures eco_shift
write_db $results/eco_shift.odb
write_def $results/eco_shift.def
