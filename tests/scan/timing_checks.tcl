# tclsh timing_checks.tcl NAME LOG CHECKS TESTED_SCOPE

lassign $argv name log_file checks_file scope
set reported 8

proc verdict {result message} {
  puts "SCAN $result capture $::name: $message"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# WINDOWS AND THE TESTBENCH VERDICT
if {![file readable $log_file]} {
  verdict FAIL "no simulation log $log_file"
}
set channel [open $log_file r]
set windows {}
set bench ""
while {[gets $channel line] >= 0} {
  if {[regexp {^window (\w+) (\S+) (\S+) ns$} $line -> window from to]} {
    lappend windows [list $window $from $to]
  }
  if {[regexp {^SCAN (PASS|FAIL) capture: (.*)$} $line -> result text]} {
    set bench [list $result $text]
  }
}
close $channel
foreach window {load capture unload} {
  if {[lsearch -index 0 $windows $window] < 0} {
    set missing $window
  }
}
if {$bench eq ""} {
  verdict FAIL "the testbench gave no verdict (see $log_file)"
}
if {[info exists missing]} {
  verdict FAIL "the testbench printed no $missing window"
}

# FAILED CHECKS
# Times are in ps.
if {![file readable $checks_file]} {
  verdict FAIL "no timing check list $checks_file"
}
set channel [open $checks_file r]
gets $channel header
if {![string match "t\tinstance\tcell\tcheck\t*" $header]} {
  verdict FAIL "unexpected timing check list header '$header'"
}
set total 0
set count {}
set count_check {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    verdict FAIL "unparsed timing check row '$line'"
  }
  lassign $fields time instance cell check reference event limit short
  set copy [expr {[string match "$scope.*" $instance] ? "tested" : "reference"}]
  set place outside
  foreach window $windows {
    lassign $window window from to
    if {$time >= $from * 1000.0 && $time <= $to * 1000.0} {
      set place $window
    }
  }
  set key "$copy $place"
  dict incr count $key
  dict incr count_check "$key $check"
  dict incr instances($key) $instance
  if {![info exists worst($key,$instance)] || $short > [lindex $worst($key,$instance) 0]} {
    set worst($key,$instance) [list $short $check $time $cell]
  }
  incr total
}
close $channel

# REPORT
set failing 0
foreach copy {tested reference} {
  foreach place {outside load capture unload} {
    set key "$copy $place"
    if {![dict exists $count $key]} {
      continue
    }
    set kinds [lmap check {$setup $hold $setuphold $width $period $recovery $removal} {
      if {![dict exists $count_check "$key $check"]} continue
      string cat "[dict get $count_check "$key $check"] $check"
    }]
    puts "$copy copy, [expr {$place eq "outside" ? "outside the windows" : "$place window"}]:\
      [dict get $count $key] failed checks ([join $kinds {, }]) on [dict size $instances($key)] instances"
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [dict get $instances($key)]]
    foreach {instance times} [lrange $ranked 0 [expr {2 * $reported - 1}]] {
      lassign $worst($key,$instance) short check time cell
      puts [format "  %s (%s): %d, worst %s short by %d ps at %.3f ns" $instance $cell $times $check $short \
        [expr {$time / 1000.0}]]
    }
    if {$copy eq "tested" && $place eq "capture" || $copy eq "reference"} {
      incr failing [dict get $count $key]
    }
  }
}
if {$total == 0} {
  puts "no failed timing checks"
}

# VERDICT
# With scan_en low the scan flop checks only its D and SE pins, so a failed
# check of the tested copy in the capture window is a path that misses its
# capture edge. In the load and the unload the model also checks the D pin,
# which is not selected then, so those are reported only, and the shifted
# bits judge the scan inputs. The reference copy has no delays, and a failed
# check there puts the expected state in doubt.
lassign $bench result text
set tested_capture [expr {[dict exists $count "tested capture"] ? [dict get $count "tested capture"] : 0}]
set reference_all 0
foreach place {outside load capture unload} {
  if {[dict exists $count "reference $place"]} {
    incr reference_all [dict get $count "reference $place"]
  }
}
set summary "$tested_capture failed timing checks in the capture window, $reference_all in the reference copy,\
  [expr {$total - $tested_capture - $reference_all}] in the load, unload and reset of the tested copy (reported only)"
if {$result ne "PASS" || $failing > 0} {
  verdict FAIL "[expr {$result eq "PASS" ? "every bit matched" : $text}]; $summary"
}
verdict PASS "$text; $summary"
