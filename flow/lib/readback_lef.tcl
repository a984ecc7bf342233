foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set design $::env(FLOW_BLOCK)
set master [[ord::get_db] findMaster $design]
set signal 0
set supply {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr supply "[$mterm getName]/[[$box getTechLayer] getName]"
      }
    }
  } else {
    incr signal
  }
}
set layers {}
foreach box [$master getObstructions] {
  lappend layers [[$box getTechLayer] getName]
}
puts "READBACK $design lef_signal_pins $signal supply_shapes {$supply} obstructions {[lsort -unique $layers]}"
