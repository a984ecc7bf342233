# Judges the READBACK lines of the views readback. Each Liberty view must
# have one pin for each port of its netlist, and the logic instances of the
# netlist with physical cells must equal the cells of the logic netlist.
# Lines are "READBACK DESIGN ..." with KEY VALUE pairs after the design.
function value(key,   i) {
  for (i = 3; i < NF; i++) if ($i == key) return $(i + 1)
  return ""
}
$1 != "READBACK" { next }
/ liberty_pins / {
  views++
  if (value("liberty_pins") != value("netlist_ports")) {
    print "FAIL readback " $2 ": " value("view") " has " value("liberty_pins") " pins for " value("netlist_ports") " ports"
    failed = 1
  }
  cells[$2] = value("netlist_cells")
}
/ physical_netlist / { logic[$2] = value("logic") }
/ gds_top / { gds[$2] = 1 }
/ lef_signal_pins / { lef[$2] = 1 }
END {
  if (views == 0) { print "FAIL readback: no Liberty view was read"; exit 1 }
  for (design in cells) {
    if (!(design in logic)) { print "FAIL readback " design ": no physical netlist was read"; failed = 1; continue }
    if (!(design in gds)) { print "FAIL readback " design ": no GDS was read"; failed = 1 }
    if (!(design in lef)) { print "FAIL readback " design ": no LEF was read"; failed = 1 }
    if (cells[design] != logic[design]) {
      print "FAIL readback " design ": the logic netlist has " cells[design] " cells and the physical netlist " logic[design] " logic instances"
      failed = 1
    }
  }
  if (failed) exit 1
  print "PASS readback: " views " timing sessions, every view's pins and both netlists agree"
}
