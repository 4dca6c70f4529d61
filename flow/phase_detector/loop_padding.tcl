source flow/common/load.tcl
source flow/phase_detector/setup.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# WINDOW
# The controller's budgets count from its own registers at 4.0 ns, and ours may see clk_dsp from 3.7 to 4.3 ns.
# The SDC counts from our reference register R, so each path's slack is moved from its register's offset A - R
# to the worst end of the window, as the loop-port window check does:
#   output setup and input hold (registers late): window slack = slack - 0.3 + (A - R)
#   output hold and input setup (registers early): window slack = slack - 0.3 - (A - R)
# Setup is taken at the slow corner and hold at the fast one.
set window 0.3
set margin 0.02
set input_cap 0.3
set outputs [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}]
set inputs [get_ports {loop_setpoint_valid loop_setpoint_slice[*] loop_setpoint_phase[*]}]

# Fast-corner delay of each padding cell at about the port's load, in ns; at the slow corner each takes about
# 2.5 times as long.
set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set fast_delay(sg13g2_dlygate4sd3_1) 0.29
set fast_delay(sg13g2_dlygate4sd2_1) 0.16
set fast_delay(sg13g2_dlygate4sd1_1) 0.12
set fast_delay(sg13g2_buf_1) 0.05
set slow_ratio 2.5

set reference ""
foreach key [array names ::clock_arrival::chosen clk_dsp,*] {
  set reference $::clock_arrival::chosen($key)
}

proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  return [$path arrival]
}

# Window slacks of every loop-port port, in ns: a dict of port name to {hold setup}, each the worst path's
proc window_slacks {} {
  global outputs inputs window reference
  estimate_parasitics -placement
  set found [dict create]
  foreach {ports side corner check} [list $outputs min fast hold $outputs max slow setup \
                                          $inputs min fast hold $inputs max slow setup] {
    set output [expr {$ports eq $outputs}]
    if {$output} {
      set ends [find_timing_paths -to $ports -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -from $ports -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint]
    }
    foreach end $ends {
      set start [[[$end path] start_path] pin]
      if {$output} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
        set offset [expr {([clock_arrival $clock_pin $side] - [$end target_clk_delay]) * 1e9}]
        set port [get_full_name [$end pin]]
      } else {
        set offset [expr {([$end target_clk_delay] - [clock_arrival $reference $side]) * 1e9}]
        set port [get_full_name $start]
      }
      set late [expr {($output && $check eq "setup") || (!$output && $check eq "hold")}]
      set moved [expr {[$end slack] * 1e9 - $window + ($late ? $offset : -$offset)}]
      set index [expr {$check eq "hold" ? 0 : 1}]
      if {![dict exists $found $port]} {
        dict set found $port {1e9 1e9}
      }
      set pair [dict get $found $port]
      if {$moved < [lindex $pair $index]} {
        dict set found $port [lreplace $pair $index $index $moved]
      }
    }
  }
  return $found
}

# One padding cell between a port and its net: in front of an output, behind an input; returns the cell
proc pad_port {port master} {
  set bterm [$::block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] loop_pad_[incr ::pad_count]]
  set padded [odb::dbNet_create $::block loop_pad_net_$::pad_count]
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setPlacementStatus PLACED
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    $bterm connect $padded
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $padded
      }
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $padded
  return $inst
}

# Swaps a padding cell for the next smaller one, down to a small buffer. A cell is never taken out again, since
# the timer crashed (signal 11) on a later query after dbInst_destroy.
proc shrink {inst} {
  set sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set index [lsearch $sizes [[$inst getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
  return 1
}

# Rounds of at most one cell a port: the largest cell that the remaining hold need takes and that the setup window
# seems to afford at the slow corner. A cell that takes the setup window all the same is swapped for the next
# smaller one, and that port gets only smaller cells from then on. Inputs take cells only within the cap.
proc pad_ports {ports cap} {
  global margin pad_cells fast_delay slow_ratio
  set largest [dict create]
  set spent [dict create]
  foreach port $ports {
    dict set largest [get_full_name $port] 0
    dict set spent [get_full_name $port] 0.0
  }
  for {set round 0} {$round < 10} {incr round} {
    set slacks [window_slacks]
    set added {}
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $slacks $name]} continue
      lassign [dict get $slacks $name] hold setup
      set need [expr {$margin - $hold}]
      if {$need <= 0} continue
      set chosen ""
      foreach master [lrange $pad_cells [dict get $largest $name] end] {
        set slow [expr {$slow_ratio * $fast_delay($master)}]
        if {$setup > $slow && [dict get $spent $name] + $slow <= $cap + 0.001
            && ($fast_delay($master) <= $need + 0.03 || $master eq [lindex $pad_cells end])} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} continue
      lappend added $name [pad_port $port $chosen] $chosen
      dict set spent $name [expr {[dict get $spent $name] + $slow_ratio * $fast_delay($chosen)}]
    }
    if {![llength $added]} break

    # Legalized first, since the cells of one round all start at the pins and spread when placed
    detailed_placement
    set slacks [window_slacks]
    foreach {name inst master} $added {
      if {[lindex [dict get $slacks $name] 1] < $margin} {
        shrink $inst
        dict set largest $name [expr {[lsearch $pad_cells $master] + 1}]
      }
    }
  }
}

proc window_figures {label slacks} {
  global outputs inputs
  foreach {group ports} [list outputs $outputs inputs $inputs] {
    set hold {}
    set setup {}
    foreach port $ports {
      if {![dict exists $slacks [get_full_name $port]]} continue
      lassign [dict get $slacks [get_full_name $port]] port_hold port_setup
      lappend hold $port_hold
      lappend setup $port_setup
    }
    puts [format "%s, %s: worst window slack, hold %.3f ns (fast), setup %.3f ns (slow)" $label $group \
      [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup]]
  }
}

set before [window_slacks]
window_figures "cts" $before

# PADDING
pad_ports $outputs 100.0
pad_ports $inputs $input_cap

# Legalizing later rounds moves earlier cells a little. A port whose setup window padding has taken all the same
# gets the cell nearest its pin shrunk that still can be.
proc port_pads {port} {
  set bterm [$::block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set pads {}
  while {1} {
    set next ""
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match loop_pad_* [[$driver getInst] getName]]} {
        set next [$driver getInst]
        set net [[$next findITerm A] getNet]
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match loop_pad_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
          set net [[$next findITerm X] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $pads
    }
    lappend pads $next
  }
}

for {set round 0} {$round < 6} {incr round} {
  detailed_placement
  set after [window_slacks]
  set taken 0
  foreach port [concat $outputs $inputs] {
    set name [get_full_name $port]
    if {![dict exists $after $name] || ![dict exists $before $name]} continue
    if {[lindex [dict get $after $name] 1] < 0 && [lindex [dict get $before $name] 1] >= 0} {
      foreach inst [port_pads $port] {
        if {[shrink $inst]} {
          incr taken
          break
        }
      }
    }
  }
  puts "padding cells shrunk again: $taken"
  if {!$taken} break
}

detailed_placement
check_placement -verbose

# SUPPLY PINS
global_connect

# REPORT
set masters [dict create]
foreach inst [$block getInsts] {
  if {[string match loop_pad_* [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
puts "loop_pad_: [tcl::mathop::+ 0 {*}[dict values $masters]] cells, $masters"
set after [window_slacks]
window_figures "padded" $after
set taken {}
set open {}
foreach port [concat $outputs $inputs] {
  set name [get_full_name $port]
  if {![dict exists $after $name]} {
    lappend open "$name (no timed path)"
    continue
  }
  lassign [dict get $after $name] hold setup
  # Legalization leaves a few hundredths of a nanosecond of noise, so only a loss beyond the margin fails.
  if {$setup < -$margin && [lindex [dict get $before $name] 1] >= 0} {
    lappend taken $name
  }
  if {$setup < 0 || $hold < 0} {
    lappend open [format "%s (hold %.3f, setup %.3f)" $name $hold $setup]
  }
}
puts "loop-port window misses left: [llength $open]; input padding is capped, so the inputs' hold end may stay open"
foreach line $open {
  puts "  $line"
}
stage_report loop_padding
if {[llength $taken]} {
  puts "padding took the setup window of [join $taken {, }]"
  exit 1
}

write_db $out/loop_padding.odb
