# tclsh late_driver.tcl IN.sdf OUT.sdf PIN DELAY
#
# Copies an SDF file with every path of the cell that drives PIN (an
# instance pin such as u_part5.ring_clk) made DELAY long, in the file's time
# unit. A wire delay to a partition pin is not seen at the pin itself, so the
# driver is slowed instead, and it must drive PIN alone.

lassign $argv in_file out_file pin delay

# DRIVER
set in [open $in_file r]
set driver ""
set sources {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) \(} $line -> source load]} {
    if {$load eq $pin} {
      set driver $source
    }
    lappend sources $source
  }
}
close $in
if {$driver eq ""} {
  puts "no wire reaches $pin"
  exit 1
}
set loads [llength [lsearch -all -exact $sources $driver]]
if {$loads != 1} {
  puts "$driver drives $loads pins, not $pin alone"
  exit 1
}
set instance [join [lrange [split $driver .] 0 end-1] .]

# SLOWED COPY
set in [open $in_file r]
set out [open $out_file w]
set cell ""
set changed 0
while {[gets $in line] >= 0} {
  regexp {^\s*\(INSTANCE (\S*)\)} $line -> cell
  if {$cell eq $instance && [regexp {^(\s*\(IOPATH \S+ \S+ )} $line -> head]} {
    set line "${head}(${delay}::${delay}) (${delay}::${delay}))"
    incr changed
  }
  puts $out $line
}
close $in
close $out
if {$changed == 0} {
  puts "$instance has no path to slow"
  exit 1
}
puts "$instance, the driver of $pin, made $delay slow on $changed paths"
