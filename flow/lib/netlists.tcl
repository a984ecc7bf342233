source flow/$::env(FLOW_BLOCK)/setup.tcl

read_db $::env(FLOW_FINAL)

# NETLISTS
# The logic netlist leaves out the cells that carry no logic (fill, well
# taps and decaps). The physical netlist keeps them, with every supply
# connection.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
puts "physical cells: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $results/$design.logic.v
write_verilog -include_pwr_gnd $results/$design.physical.v
