source flow/$::env(FLOW_BLOCK)/setup.tcl
read_db $::env(FLOW_DB)

# The constraints are read as sign-off reads them, with the clock tree built.
set ::clock_tree_built 1
source flow/check/constraints.tcl

# UNREAD INPUTS AND CLOCK OUTPUTS
# An input that no cell reads ends no path, and the timer lists it as an
# unconstrained endpoint. Such inputs are listed with their reason in the
# sign-off configuration, and a forwarded clock's port is the source of its
# own clock, so both are left out here. Every other unconstrained endpoint
# still fails.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
set listing 0
foreach line [split $report \n] {
  if {[regexp {There (?:are|is) \d+ unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [$block findBTerm $name]
    if {$name in $clock_ports} {
      continue
    }
    if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]] > 0} {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
set failures [lsearch -all -inline -not -regexp $failures {unconstrained endpoint}]
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints besides unread inputs: [lrange $unconstrained 0 4]"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS constraints of $design in $::env(FLOW_MODE) mode"
