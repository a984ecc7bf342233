# CORNERS AND MODES
# The slow libraries come from the setup, the fast ones are read beside them.
# Functional mode is timed at both corners for setup and hold, and shift mode
# too where FLOW_SHIFT_SDC names its constraints.
set ::modes [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? {func shift} : {func}}]
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty $lib
}

proc read_modes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  if {"shift" in $::modes} {
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  }
}

proc define_scenes {} {
  define_scene slow -mode func -liberty $::env(FLOW_LIBS)
  define_scene fast -mode func -liberty $::env(FLOW_LIBS_FAST)
  if {"shift" in $::modes} {
    define_scene shift_slow -mode shift -liberty $::env(FLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FLOW_LIBS_FAST)
  }
}

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so both modes are read again then.
proc propagate_clocks {} {
  set ::clock_tree_built 1
  read_modes
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# FIGURES
# One line of the run's figures, for the run table.
proc report_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set hold_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  set slack {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      lappend slack [$scene name]/$side [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
  }
  puts [format "FIGURES %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f cells %d cell_area %.1f hold_buffers %d hold_share %.2f%% slvt_share %.1f%% %s" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    $cells $cell_area $hold_cells [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $slvt_cells / $cells}] $slack]
}
