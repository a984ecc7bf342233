source flow/spgemm_partition/setup.tcl

read_db $::env(FLOW_PLACED)

# A routed block brings its clock tree and its extracted parasitics.
set routed [info exists ::env(FLOW_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
  read_spef $::env(FLOW_SPEF)
}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# LAYOUT VIEW
# The top sees M1 to M5 closed over the whole partition, but for the pin
# depth at the north edge, and M6 closed over the two thirds next to the pin
# edge. The reserved third stays open but for the supply straps, and the
# blockage that keeps the partition's own signals out of it is left behind.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set die [$block getDieArea]
set pin_depth [expr {[$block getDbUnitsPerMicron]}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $pin_depth}]
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [expr {[$die yMin] + [$die dy] / 3}] [$die xMax] [$die yMax]

# The M5 straps run out to the die edge, and their ends would stand in the
# view as supply pins that no wire of the top reaches. The top's grid
# analysis then chains such shapes to each other along the edge with wires
# that do not exist, and read 2.2 % of drop on the partition's VDD there.
# The supply pins stay on M6, and each strap end is closed over the pin
# depth instead.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          set bottom [expr {min([$box yMin], [$die yMax] - $pin_depth)}]
          odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] $bottom [$box xMax] [$box yMax]
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
write_abstract_lef $results/$design.lef

# TIMING VIEW
# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(FLOW_CORNER)
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
