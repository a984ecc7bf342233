set failures {}

# QUERIES
# Every query in the constraints must find what it names.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::failures "constraint matches nothing: COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}

# ENDPOINTS AND CLOCKS
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
puts $report
foreach line [split $report \n] {
  if {[regexp {There (?:are|is) (\d+) (.*)\.} $line -> count what]} {
    lappend failures "$count $what"
  }
}
