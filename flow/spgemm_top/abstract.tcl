source flow/spgemm_top/setup.tcl

read_db $::env(FLOW_FINAL)

# LAYOUT VIEW
# Every layer that the engine uses is closed over the whole die, so the
# chip routes nothing across it, and the signal pins stay open at their
# edge. M9 holds nothing but the supply straps, which are the view's supply
# pins, so its blockage is taken out again: over the whole die it would
# cover the pins that the bumps reach from above.
set lef $results/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer eq "M9"}]
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    set in_obstruction 0
    set skip 0
  }
  if {!$skip} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
