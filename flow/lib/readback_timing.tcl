set design $::env(FLOW_BLOCK)
set corner $::env(FLOW_CORNER)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

# LIBERTY PINS AGAINST THE NETLIST PORTS
read_liberty $::env(FLOW_VIEW_LIB)
set view [file rootname [file tail $::env(FLOW_VIEW_LIB)]]
set view_pins [get_lib_pins -quiet $view/$design/*]
set names [lmap pin $view_pins {get_name $pin}]
set buses [lsort -unique [lmap name [lsearch -all -inline $names {*\[*}] {regsub {\[.*} $name {}}]]
set bits [expr {[llength $names] - [llength $buses]}]
set mode $::env(FLOW_MODE)
puts "READBACK $design $corner $mode view $view liberty_pins $bits netlist_ports [llength [get_ports *]] netlist_cells [llength [get_cells *]]"

# SLACK OF ONE MODE
# One mode a session, because with several modes loaded the open timer
# read slack that none of them gives alone (no path at all, or 4.6 ns
# short in capture on the partition).
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
puts [format "READBACK %s %s %s setup %.1f hold %.1f" $design $corner $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
