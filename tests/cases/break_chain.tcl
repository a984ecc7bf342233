# tclsh break_chain.tcl IN.v OUT.v KIND PATTERN...
#
# Copies a netlist with a fault on the scan path, at the first instance whose
# name matches each glob pattern:
#   cut          the scan flop's SI is left open, so its chain is broken
#   enable       the scan flop's SE is tied low, so it captures its D in shift
#   transparent  the lockup latch's CLK is tied low, so it never holds
#   swap         two clock gates of a pair of patterns exchange their clocks,
#                so the divider's phases come out in another order
#   bypass       the next scan flop takes the flop's SI in place of its QN,
#                so the flop leaves the chain and the chain stays whole
#   open         the clock gate's enable is tied high, so its clock runs
#                whenever the divider does and rests where the divider rests
#   stuck        the clock multiplexer's shift clock input is tied low, so
#                its partition pin never sees a shift clock

lassign $argv in_file out_file kind
set patterns [lrange $argv 3 end]
switch -- $kind {
  cut {
    lassign {SDFH* SI ""} cells pin value
  }
  enable {
    lassign {SDFH* SE 1'b0} cells pin value
  }
  transparent {
    lassign {DLL* CLK 1'b0} cells pin value
  }
  swap {
    lassign {ICG* CLK ""} cells pin value
  }
  bypass {
    lassign {SDFH* QN ""} cells pin value
  }
  open {
    lassign {ICG* ENA 1'b1} cells pin value
  }
  stuck {
    lassign {AO22* A1 1'b0} cells pin value
  }
  default {
    puts "unknown fault $kind"
    exit 1
  }
}

set channel [open $in_file r]
set lines [split [read $channel] "\n"]
close $channel

# Line of the pin on the first matching instance, and its connection.
proc locate {pattern {quiet 0}} {
  for {set index 0} {$index < [llength $::lines]} {incr index} {
    if {![regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} [lindex $::lines $index] -> cell name]} {
      continue
    }
    if {![string match $::cells $cell] || ![string match $pattern $name]} {
      continue
    }
    for {set pin_line $index} {$pin_line < [llength $::lines]} {incr pin_line} {
      set text [lindex $::lines $pin_line]
      if {[regexp "\\.$::pin\\((\[^()\]*)\\)" $text -> connection]} {
        if {!$quiet} {
          puts "$::kind: $cell $name"
        }
        return [list $pin_line $connection]
      }
      if {[string match *)\;* $text]} {
        break
      }
    }
  }
  puts "no $::cells instance with a $::pin pin matches $pattern"
  exit 1
}

proc connect {pin_line connection} {
  set text [lindex $::lines $pin_line]
  regsub "\\.$::pin\\(\[^()\]*\\)" $text ".$::pin\($connection\)" text
  lset ::lines $pin_line $text
}

if {$kind eq "bypass"} {
  foreach pattern $patterns {
    lassign [locate $pattern] - output_net
    set pin SI
    lassign [locate $pattern 1] - input_net
    set next [lsearch -all [lmap line $lines {string match "*.SI($output_net)*" $line}] 1]
    if {[llength $next] != 1} {
      puts "[llength $next] scan inputs take $output_net directly, expected 1"
      exit 1
    }
    set text [lindex $lines $next]
    lset lines $next [string map [list ".SI($output_net)" ".SI($input_net)"] $text]
    puts "bypass: [string trim $text] now takes $input_net"
  }
} elseif {$kind eq "swap"} {
  foreach {first second} $patterns {
    lassign [locate $first] first_line first_net
    lassign [locate $second] second_line second_net
    connect $first_line $second_net
    connect $second_line $first_net
  }
} else {
  foreach pattern $patterns {
    connect [lindex [locate $pattern] 0] $value
  }
}

set channel [open $out_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
