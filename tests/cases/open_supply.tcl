# Bad input for the views readback: copies a netlist with physical cells,
# leaving the given supply pin of its first cell unconnected.
# tclsh open_supply.tcl IN.v OUT.v NET
lassign $argv in out net
set file [open $in]
set text [read $file]
close $file
if {![regsub "\\.$net\\($net\\)," $text "" text]} {
  puts stderr "no .$net\($net\) connection in $in"
  exit 1
}
set file [open $out w]
puts -nonewline $file $text
close $file
