# PHYSICAL NETLIST READBACK
# The netlist with physical cells is linked against the LEF views alone, in
# a fresh session of the layout tool. The line gives its instances, the
# physical cells among them (fill, well taps and decaps), and the instances
# whose supply pins are not both connected. The logic netlist's instance
# count comes from the timing readback of the same level.
set design $::env(FLOW_BLOCK)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]
set insts 0
set physical 0
set unpowered 0
foreach inst [$block getInsts] {
  incr insts
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    incr physical
  }
  set supplies 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr supplies
    }
  }
  if {$supplies < 2} {
    incr unpowered
  }
}
puts "READBACK $design physical_netlist insts $insts physical $physical logic [expr {$insts - $physical}] without_supplies $unpowered"
if {$insts == 0 || $unpowered > 0} {
  puts "FAIL readback $design: the physical netlist has no instance or instances without supplies"
  exit 1
}
