# Spreads ports evenly over one stretch of a die edge, on the layer's tracks.
# Edges are north, south, east or west; from and to are microns along the edge.
proc place_pin_row {ports edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set names [lsort -dictionary $ports]
  set count [llength $names]
  if {$count == 0} {
    error "place_pin_row: no ports for the $edge edge"
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Names of the ports that match any of the patterns.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -unique $names]
}
