source flow/$::env(FLOW_BLOCK)/setup.tcl

# DELAYS
# No constraints are read: case analysis on scan_en would leave the scan
# arcs at zero delay.
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set sdf $::env(FLOW_SDF)
write_sdf -divider . $sdf.full
if {![info exists ::env(FLOW_PARTITION_CELL)]} {
  file rename -force $sdf.full $sdf
  puts "SDF $sdf written"
  exit
}

# HARDENED PARTITIONS
# A partition instance is simulated from its own netlist and delays, so the
# pin-to-pin arcs of its timing view are left out. The wires to its pins
# stay.
set in [open $sdf.full r]
set out [open $sdf w]
set block {}
set dropped 0
while {[gets $in line] >= 0} {
  if {$block eq {} && $line ne " (CELL"} {
    puts $out $line
    continue
  }
  lappend block $line
  if {$line eq " )"} {
    if {[string match "*(CELLTYPE \"$::env(FLOW_PARTITION_CELL)\")*" [lindex $block 1]]} {
      incr dropped
    } else {
      puts $out [join $block \n]
    }
    set block {}
  }
}
close $in
close $out
file delete $sdf.full
puts "SDF $sdf written, $dropped partition instances left out"
