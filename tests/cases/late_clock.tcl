# tclsh late_clock.tcl IN.sdf OUT.sdf PATTERN DELAY
#
# Copies an SDF file with the clock wire to the first instance whose name
# matches the glob pattern made DELAY late, in the file's time unit. Such a
# flop clocks after the flop before it on the chain has launched its new bit.

lassign $argv in_file out_file pattern delay
set in [open $in_file r]
set out [open $out_file w]
set changed ""
while {[gets $in line] >= 0} {
  if {$changed eq "" && [regexp {^(\s*\(INTERCONNECT \S+ )(\S+)\.CLK \(} $line -> head instance]
      && [string match $pattern [string map {\\ {}} $instance]]} {
    set line "$head$instance.CLK (${delay}::${delay}) (${delay}::${delay}))"
    set changed [string map {\\ {}} $instance]
  }
  puts $out $line
}
close $in
close $out
if {$changed eq ""} {
  puts "no clock pin of an instance matches $pattern"
  exit 1
}
puts "clock of $changed made $delay late"
