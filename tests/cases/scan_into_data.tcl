# tclsh scan_into_data.tcl IN.v OUT.v
#
# Copies a partition netlist with the first scan flop's data pin moved onto
# the net that the buffer of scan_in[1] drives, so that scan data reaches a
# register's functional input whatever scan_en is.

lassign $argv in_file out_file
set input [open $in_file r]
set text [read $input]
close $input
if {![regexp {\(\.A\(scan_in\[1\]\),\s*\.Y\(([^)]+)\)\);} $text -> scan_net]} {
  puts "no buffer of scan_in\[1\] in $in_file"
  exit 1
}
set flop [regexp -inline -indices {\n SDFH\S+ [^\n]*\n(?:[^;]*?)\.D\(([^)]+)\)} $text]
if {![llength $flop]} {
  puts "no scan flop with a data pin in $in_file"
  exit 1
}
lassign [lindex $flop 1] first last
set text [string replace $text $first $last $scan_net]
set output [open $out_file w]
puts -nonewline $output $text
close $output
puts "data pin of the first scan flop moved onto $scan_net"
