# Bad input for the views readback: copies a LEF abstract with the width of
# its SIZE statement increased by the given amount in um.
# tclsh widen_lef.tcl IN.lef OUT.lef MICRONS
lassign $argv in out microns
set file [open $in]
set text [read $file]
close $file
if {![regexp {SIZE ([0-9.]+) BY} $text -> width]} {
  puts stderr "no SIZE statement in $in"
  exit 1
}
regsub {SIZE [0-9.]+ BY} $text "SIZE [format %.3f [expr {$width + $microns}]] BY" text
set file [open $out w]
puts -nonewline $file $text
close $file
