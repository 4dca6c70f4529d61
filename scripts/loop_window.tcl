source flow/common/load.tcl

# WINDOW
# The controller's registers see clk_dsp at 4.0 ns and ours anywhere from 3.7 to 4.3 ns. The SDC counts the
# port budgets from our own mean arrival (the reference register R), and a clock shift on just the loop-port
# registers cannot be set on a propagated tree, so each path's reported slack is moved instead. With A the
# clock arrival at the path's loop-port register, the offset A - R in the report is replaced by the worst
# offset that the window allows:
#   output setup and input hold (registers late): window slack = slack - 0.3 + (A - R)
#   output hold and input setup (registers early): window slack = slack - 0.3 - (A - R)
# A and R are the arrivals that the path itself used, with their derates. Both cancel, so the window slack
# rests on the data path alone, which keeps its OCV.
set corner $::env(CORNERS)
set window 0.3
set failed 0

proc fail {message} {
  puts "loop window $::corner: $message"
  exit 1
}

# READ
# For a database without a tree, IDEAL_LATENCY leaves the clocks ideal with that latency, and
# REGISTER_LATENCY sets another on the loop-port registers alone, to emulate their offset.
if {![file readable $::env(IN)]} {
  fail "cannot read database $::env(IN)"
}
set ideal [expr {[info exists ::env(IDEAL_LATENCY)] && $::env(IDEAL_LATENCY) ne ""}]
if {!$ideal} {
  set ::clock_tree_built 1
}
if {[catch {load_stage $::env(IN)} message]} {
  fail "cannot load $::env(IN): $message"
}
set outputs [get_ports loop_* -filter "direction==output"]
set inputs [get_ports loop_* -filter "direction==input"]
if {$ideal} {
  set_clock_latency $::env(IDEAL_LATENCY) [all_clocks]
  if {[info exists ::env(REGISTER_LATENCY)] && $::env(REGISTER_LATENCY) ne ""} {
    set registers [get_pins -of_objects [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]] \
      -filter "is_register_clock"]
    foreach start [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend registers $start
      }
    }
    set_clock_latency $::env(REGISTER_LATENCY) $registers
    puts "loop window: clock latency $::env(REGISTER_LATENCY) ns at [llength $registers] loop-port registers"
  }
}

set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CLOCK ARRIVALS
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [$path arrival]
}

# Reference register of the loop-port budgets, as at_mean_arrival chose it in the SDC
set reference ""
foreach key [array names ::clock_arrival::chosen clk_dsp,*] {
  set reference $::clock_arrival::chosen($key)
}
if {!$ideal && $reference eq ""} {
  fail "the SDC set no reference register for clk_dsp"
}

# PATHS
# Output setup and input setup at the slow corner, output hold and input hold at the fast corner
switch $corner {
  slow { set checks {{output setup} max {input setup} max} }
  fast { set checks {{output hold} min {input hold} min} }
  default { fail "no checks at corner $corner" }
}

foreach {check side} $checks {
  set late [expr {$check in {{output setup} {input hold}}}]
  if {[string match output* $check]} {
    set ends [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000 -endpoint_path_count 4 \
      -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000 -endpoint_path_count 4 \
      -unique_paths_to_endpoint]
  }
  if {[llength $ends] == 0} {
    fail "$check: no timed paths"
  }

  set worst ""
  set count 0
  set port_worst [dict create]
  foreach end $ends {
    set slack [$end slack]
    if {[string match output* $check]} {
      set launch [get_cells -of_objects [[[$end path] start_path] pin]]
      set clock_pin [get_pins -of_objects $launch -filter "is_register_clock"]
      if {[llength $clock_pin] != 1} {
        fail "$check: [get_full_name [$end pin]] is not driven by one register"
      }
      set register [expr {$ideal ? [$end source_clk_latency] : [arrival $clock_pin $side]}]
      set outside [$end target_clk_delay]
      set name [get_full_name $launch]
      set port [get_full_name [$end pin]]
    } else {
      set register [$end target_clk_delay]
      set outside [expr {$ideal ? [$end source_clk_latency] : [arrival $reference $side]}]
      set name [get_full_name [get_cells -of_objects [$end pin]]]
      set port [get_full_name [[[$end path] start_path] pin]]
    }
    set offset [expr {($register - $outside) * 1e9}]
    set reported [expr {$slack * 1e9}]
    if {$late} {
      set moved [expr {$reported - $window + $offset}]
    } else {
      set moved [expr {$reported - $window - $offset}]
    }
    incr count
    if {$worst eq "" || $moved < [lindex $worst 0]} {
      set worst [list $moved $reported $offset $name [get_full_name [$end pin]]]
    }
    if {![dict exists $port_worst $port] || $moved < [dict get $port_worst $port]} {
      dict set port_worst $port $moved
    }
    if {$moved < 0} {
      puts [format "loop window %s %s: %s to %s, slack %.3f ns, offset %+.3f ns, in the window %.3f ns" \
        $corner $check [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]] $reported $offset $moved]
      set failed 1
    }
  }
  foreach port [expr {[string match output* $check] ? $outputs : $inputs}] {
    if {![dict exists $port_worst [get_full_name $port]]} {
      fail "$check: no timed path through [get_full_name $port]"
    }
  }
  lassign $worst moved reported offset name endpoint
  puts [format "loop window %s %s: %d paths, worst %.3f ns at %s (reported %.3f ns, register %s %+.3f ns from the reference)" \
    $corner $check $count $moved $endpoint $reported $name $offset]

  # Port groups, by bus
  set groups [dict create]
  dict for {port moved} $port_worst {
    dict lappend groups [regsub {\[[0-9]+\]$} $port ""] [list $port $moved]
  }
  foreach group [lsort [dict keys $groups]] {
    set members [lsort -real -index 1 [dict get $groups $group]]
    set short 0
    foreach member $members {
      incr short [expr {[lindex $member 1] < 0}]
    }
    lassign [lindex $members 0] group_port group_worst
    puts [format "loop window %s %s %s: %d ports, worst %.3f ns at %s, %d short" \
      $corner $check $group [llength $members] $group_worst $group_port $short]
  }
}

if {$failed} {
  puts "loop window $corner: a window end is negative"
}
exit $failed
