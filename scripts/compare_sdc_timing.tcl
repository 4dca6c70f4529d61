lassign $argv committed_log handoff_log
set limit 0.001

proc figures {log label} {
  set pattern [string cat {^handoff (\S+) (\S+) (\S+), } $label { SDC: setup WNS (-?[0-9.]+) ns, TNS (-?[0-9.]+) ns, }\
    {([0-9]+) failing; hold WNS (-?[0-9.]+) ns, TNS (-?[0-9.]+) ns, ([0-9]+) failing; ([0-9]+) clocks$}]
  if {[catch {open $log} channel]} {
    fail "$log not found"
  }
  set found {}
  foreach line [split [read $channel] \n] {
    if {![string match "handoff *SDC*" $line]} {
      continue
    }
    if {![regexp $pattern $line -> level corner mode setup setup_total setup_failing hold hold_total hold_failing clocks]} {
      fail "line not parsed in [file tail $log]: $line"
    }
    lappend found [list $level $corner $mode $setup $setup_total $setup_failing $hold $hold_total $hold_failing $clocks]
  }
  close $channel
  if {[llength $found] != 1} {
    fail "[llength $found] slack lines with the $label SDC in [file tail $log]"
  }
  return [lindex $found 0]
}

proc fail {message} {
  puts "handoff sdc failed: $message"
  exit 1
}

set committed [figures $committed_log committed]
set handoff [figures $handoff_log hand-off]
if {[lrange $committed 0 2] ne [lrange $handoff 0 2]} {
  fail "[lrange $committed 0 2] compared with [lrange $handoff 0 2]"
}

# Slacks within 1 ps, counts of failing endpoints and clocks equal
set names {{setup WNS} {setup TNS} {setup failing} {hold WNS} {hold TNS} {hold failing} clocks}
set differences {}
foreach name $names a [lrange $committed 3 end] b [lrange $handoff 3 end] {
  if {[string match *failing $name] || $name eq "clocks"} {
    set apart [expr {$a != $b}]
  } else {
    set apart [expr {abs($a - $b) > $limit}]
  }
  if {$apart} {
    lappend differences "$name $a committed, $b hand-off"
  }
}
lassign $committed level corner mode
set summary [format "setup WNS %s ns, TNS %s ns; hold WNS %s ns, TNS %s ns" {*}[lmap index {3 4 6 7} {lindex $handoff $index}]]
if {[llength $differences]} {
  puts "handoff sdc $level $corner $mode: FAIL, [join $differences {; }]"
  exit 1
}
puts "handoff sdc $level $corner $mode: hand-off SDC as committed within 1 ps, $summary"
