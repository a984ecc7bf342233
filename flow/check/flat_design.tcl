set_thread_count $::env(FLOW_THREADS)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set results $::env(FLOW_RESULTS)
set partition_netlist $::env(FLOW_PARTITION_NETLIST)
set partition_spef $::env(FLOW_PARTITION_SPEF)
set top_netlist $::env(FLOW_TOP_NETLIST)
set top_spef $::env(FLOW_TOP_SPEF)
set failures {}

# A file that is missing or fails to read ends the check.
proc read_or_stop {args} {
  set file [lindex $args end]
  if {![file readable $file] || [catch {uplevel 1 $args} message]} {
    puts "FAIL unread file $file[expr {[info exists message] ? ": $message" : ""}]"
    exit 1
  }
}

# LIBRARIES AND NETLISTS
# One corner a session. The design is linked from Liberty alone with its
# module hierarchy kept, so that each partition copy is an instance that its
# parasitics can be read under.
foreach lib $::env(FLOW_LIBS) {
  read_or_stop read_liberty $lib
}
read_or_stop read_verilog $partition_netlist
read_or_stop read_verilog $top_netlist
link_design -hier spgemm_top
set partitions [get_cells -quiet -filter "ref_name == spgemm_partition" *]
if {![llength $partitions]} {
  puts "FAIL no partition instance in $top_netlist"
  exit 1
}

# PARASITICS
foreach partition $partitions {
  read_or_stop read_spef -path [get_full_name $partition] $partition_spef
}
read_or_stop read_spef $top_spef

# ANNOTATION
# An unannotated driver counts only where its net has a load. Unused adder
# and memory outputs and unread input ports carry no wire.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set counts {}
set drivers {unannotated {} partially {}}
set kind ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count found]} {
    set kind [lindex $found 0]
    dict set counts $kind $count
  } elseif {$line ne "" && $kind ne ""} {
    dict lappend drivers $kind $line
  } elseif {$line ne ""} {
    lappend failures "unparsed annotation line: $line"
  }
}
foreach kind {unannotated partially} {
  if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $drivers $kind]]} {
    lappend failures "unparsed annotation report: [join [split $text \n] { | }]"
  }
}
set unannotated_wires [dict get $drivers partially]
foreach name [dict get $drivers unannotated] {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend unannotated_wires $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    continue
  }
  set ports [lsearch -all -inline -not -exact [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}] $name]
  if {[get_property $net pin_capacitance] > 0 || [llength $ports]} {
    lappend unannotated_wires $name
  }
}
puts "parasitics: [dict get $counts unannotated] drivers without and [dict get $counts partially] with them in part, [llength $unannotated_wires] nets with a load lacking them"

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, which
# exists only with the clock tree.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_or_stop read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PORT BUDGETS FROM THE TOP'S REGISTERS
# at_mean_arrival takes its reference pin from every register that the clock
# reaches, and here those include the partition copies' registers. The top's
# sign-off sees the partitions as timing views without register clock pins,
# so every port delay with a reference pin is set again, with its own
# values, on the top register nearest the mean arrival of the top's
# registers alone.
set partition_names [lmap partition $partitions {get_full_name $partition}]

proc top_reference {clock} {
  set offsets {}
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set own [dict filter $pins script {pin time} {
      expr {[lindex [split [get_full_name $pin] /] 0] ni $::partition_names}
    }]
    if {![dict size $own]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    dict for {pin time} $own {
      dict lappend offsets [get_full_name $pin] [expr {abs($time - $mean)}]
    }
    lappend means "mean [format %.1f $mean] ps over [dict size $own] top registers at $corner"
  }
  set ranked [lmap {name gaps} $offsets {list [tcl::mathfunc::max {*}$gaps] $name}]
  return [list [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] $means]
}

# {port {line ...}} of the ports that have a delay with a reference pin, and
# {clock {reference pin ...}}, one a line, from the constraints as they stand
proc port_delays {file} {
  write_sdc $file
  set channel [open $file]
  set ports {}
  set clocks {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(?:input|output)_delay } $line]} {
      continue
    }
    set port ""
    regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
    dict lappend ports $port $line
    if {[string first " -reference_pin " $line] < 0} {
      continue
    }
    if {$port ne "" && [regexp { -clock \[get_clocks \{([^\}]+)\}\] .* -reference_pin \[get_pins \{([^\}]+)\}\] } $line -> clock pin]} {
      dict lappend clocks $clock $pin
    } else {
      lappend ::failures "unparsed port delay: $line"
    }
  }
  close $channel
  set referenced [dict filter $ports script {port lines} {
    expr {[lsearch -glob $lines "* -reference_pin *"] >= 0}
  }]
  return [list $referenced $clocks]
}

lassign [port_delays $results/port_delays_${mode}_${corner}.sdc] referenced clocks
if {[dict size $clocks] && [info commands ::clock_arrival::sinks] eq ""} {
  lappend failures "no ::clock_arrival::sinks in this session to count the port budgets from"
  set clocks {}
}
set references {}
dict for {clock pins} $clocks {
  lassign [top_reference $clock] best means
  if {$best eq ""} {
    lappend failures "no register of the top on $clock to count its port budgets from"
    continue
  }
  lassign $best offset pin
  puts "port budgets on $clock: reference pin $pin, [format %.1f $offset] ps off the [join $means {, }], in place of [join [lsort -unique $pins] {, }] for [llength $pins] port delays"
  dict set references $clock $pin
}

# A port's delays are set again all together, in the written order. The
# first delay of each kind (-min, -max, -rise, -fall) replaces that kind's
# values on the port, and the others are added. A delay added beside one
# with another reference pin would be timed as well.
dict for {port lines} $referenced {
  set kinds {}
  foreach line $lines {
    if {[regexp { -clock \[get_clocks \{([^\}]+)\}\] .* -reference_pin \[get_pins \{([^\}]+)\}\] } $line -> clock old]
        && [dict exists $references $clock]} {
      set line [string map [list "-reference_pin \[get_pins {$old}\]" "-reference_pin \[get_pins {[dict get $references $clock]}\]"] $line]
    }
    set kind [regexp -all -inline { -(?:min|max|rise|fall) } $line]
    if {$kind ni $kinds} {
      regsub { -add_delay } $line " " line
      lappend kinds $kind
    }
    eval $line
  }
}

# Each clock's delays must now count from its new reference pin alone, and
# every port must keep as many delays as it had.
lassign [port_delays $results/port_delays_${mode}_${corner}.sdc] now now_clocks
dict for {clock pins} $now_clocks {
  if {![dict exists $references $clock] || [lsort -unique $pins] ne [list [dict get $references $clock]]} {
    lappend failures "port delays on $clock count from [join [lsort -unique $pins] {, }] after the reference pins were set again"
  }
}
dict for {port lines} $referenced {
  if {![dict exists $now $port] || [llength [dict get $now $port]] != [llength $lines]} {
    lappend failures "port $port has a different number of delays after the reference pins were set again"
  }
}

# SCAN FLOPS IN SHIFT MODE
# A scan flop whose scan enable is at 1 under the mode's case analysis takes
# its scan input, so a hold miss at its data pin cannot change what it
# stores: those data pins have no hold check in shift mode. Every other data
# pin keeps its check, those of the plain flops and latches among them.
if {$mode eq "shift"} {
  set held {}
  set free 0
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
    set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    } else {
      incr free
    }
  }
  if {![llength $held]} {
    lappend failures "no scan flop has its scan enable at 1 in shift mode"
  } else {
    set_false_path -hold -to $held
  }
  puts "shift: [llength $held] scan flops' data pins without a hold check, $free scan flops with their scan enable not at 1"
  if {$free} {
    lappend failures "$free scan flops have their scan enable not at 1 in shift mode"
  }
}

# DERATES
# 5% on every cell and wire. The memories have only a typical view, so their
# own delays get twice that, as in the partition's constraints.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# SIGN-OFF LIMITS
# Each clock takes the uncertainty of the first [[timing.clock]] entry of the
# top's limits that names it in this mode, and may be no slower than the
# period of the first such entry that gives one.
if {![file readable $::env(FLOW_LIMITS)]} {
  puts "FAIL unread file $::env(FLOW_LIMITS)"
  exit 1
}
set entries {}
set entry ""
set channel [open $::env(FLOW_LIMITS)]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[string match {\[*} $line]} {
    if {$entry ne ""} {
      lappend entries $entry
    }
    set entry [expr {$line eq {[[timing.clock]]} ? {section clock} : ""}]
  } elseif {$entry ne "" && $line ne ""} {
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      lappend failures "unparsed limits line: $line"
      continue
    }
    dict set entry $key [lmap item [split [string trim $value {[]}] ,] {string trim $item {" }}]
  }
}
close $channel
if {$entry ne ""} {
  lappend entries $entry
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set found {}
  foreach entry $entries {
    set named 0
    foreach pattern [expr {[dict exists $entry name] ? [dict get $entry name] : ""}] {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    set moded [expr {![dict exists $entry modes] || $mode in [dict get $entry modes]}]
    if {$named && $moded} {
      foreach key {uncertainty_ns period_ns} {
        if {[dict exists $entry $key] && ![dict exists $found $key]} {
          dict set found $key [dict get $entry $key]
        }
      }
    }
  }
  if {![dict exists $found uncertainty_ns]} {
    lappend failures "clock $name has no uncertainty in the limits"
    continue
  }
  lassign [dict get $found uncertainty_ns] hold setup
  set_clock_uncertainty -setup [sta::time_sta_ui [expr {$setup * 1e-9}]] $clock
  set_clock_uncertainty -hold [sta::time_sta_ui [expr {$hold * 1e-9}]] $clock
  set limit ""
  if {[dict exists $found period_ns]} {
    set limit [sta::time_sta_ui [expr {[dict get $found period_ns] * 1e-9}]]
    if {[get_property $clock period] > $limit + 0.001} {
      lappend failures "clock $name period [get_property $clock period] over the limit of $limit"
    }
  }
  puts "clock $name: period [get_property $clock period], limit [expr {$limit eq "" ? "none" : $limit}], uncertainty setup $setup ns, hold $hold ns"
}

# VERDICT
# Every net with a load and no parasitics fails the check. The failures go
# to the report and the log, and a line with the figures and the verdict
# ends the report.
proc write_verdict {report head figures} {
  global failures unannotated_wires mode corner
  foreach name [lrange $unannotated_wires 0 19] {
    lappend failures "no parasitics on the net of $name"
  }
  if {[llength $unannotated_wires]} {
    lappend failures "[llength $unannotated_wires] unannotated nets"
  }
  set channel [open $report a]
  puts $channel ""
  foreach failure $failures {
    puts $channel "FAIL $mode $corner: $failure"
    puts "FAIL $mode $corner: $failure"
  }
  set summary "$head $mode $corner [join $figures { }] (ps) [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  puts $channel $summary
  close $channel
  puts $summary
}
