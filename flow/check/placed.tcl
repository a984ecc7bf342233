source flow/$::env(FLOW_BLOCK)/setup.tcl
read_db $::env(FLOW_PLACED)

source flow/check/constraints.tcl
source flow/check/layout.tcl

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS constraints, placement, macros and supplies of $design"
