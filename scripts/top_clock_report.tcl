source scripts/clock_load.tcl

set corner [lindex $corner_names 0]

# Late latency of a rising edge of the named clock at a pin, in ns
proc latency {pin clock_name} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock_name} continue
    set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

proc master_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# SLICE TREE
# Run on the slice with an ideal edge at its clock pins, this prints the slice's own tree from each pin, which
# the top adds to its arrival at that pin.
if {$level eq "phase_slice"} {
  set capture_pins {}
  foreach data [get_fanout -from [get_ports {adc_pulse[*] adc_reference[*]}] -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $data] -filter "is_register_clock"] {
      lappend capture_pins [get_full_name $pin]
    }
  }
  foreach clock {clk_dsp clk_adc} {
    set flop_times {}
    set sram_times {}
    set capture_times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      set time [latency $pin $clock]
      if {$time eq ""} continue
      if {[string match RM_* [master_of $pin]]} {
        lappend sram_times $time
      } else {
        lappend flop_times $time
      }
      if {[get_full_name $pin] in $capture_pins} {
        lappend capture_times $time
      }
    }
    foreach {kind times} [list registers $flop_times sram $sram_times capture $capture_times] {
      if {[llength $times]} {
        lassign [spread $times] low mean high
        puts [format "slice %s %s %s %.3f %.3f %.3f" $corner $clock $kind $low $mean $high]
      }
    }
  }
  exit 0
}

# LIMITS
set mode $::env(MODE)
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.8}]
set slice_skew_limit [expr {[info exists ::env(SLICE_SKEW_LIMIT)] ? $::env(SLICE_SKEW_LIMIT) : 0.6}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 5.1}]
set capture_limit [expr {[info exists ::env(CAPTURE_INSERTION_LIMIT)] ? $::env(CAPTURE_INSERTION_LIMIT) : 1.2}]
set loop_window [expr {[info exists ::env(LOOP_WINDOW)] ? $::env(LOOP_WINDOW) : 0.3}]
set sram_lead_limit [expr {[info exists ::env(SRAM_LEAD_LIMIT)] ? $::env(SRAM_LEAD_LIMIT) : 0.4}]
set loop_target 4.0
set missed {}

# The slice's own tree at this corner, from the slice's tree measurement
set slice_tree [dict create]
set channel [open $::env(SLICE_LATENCY)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 7 && [lindex $line 1] eq $corner} {
    dict set slice_tree [lindex $line 2] [lindex $line 3] [lrange $line 4 6]
  }
}
close $channel
if {![dict exists $slice_tree clk_dsp registers] || ![dict exists $slice_tree clk_adc registers]} {
  lappend missed "no slice tree figures for the $corner corner in $::env(SLICE_LATENCY)"
}

# MEASURES
if {$spef eq ""} {
  puts "$mode $corner: $::env(IN) on placement estimates, slice trees from $::env(SLICE_LATENCY)"
} else {
  puts "$mode $corner: $::env(IN) with $spef, slice trees from $::env(SLICE_LATENCY)"
}
puts "$mode $corner: insertion is the late arrival of the rising clock from the clock's port, with the late derate.\
  The slice is a Liberty view here, so its registers and SRAM clock pins are taken at its clock pin's arrival plus\
  the slice's own tree from an ideal edge at that pin. Skew is the spread of the arrival over the named sinks."

# SINKS BY CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flop_times {}
  set loop_times {}
  set sram_times {}
  set slice_low {}
  set slice_high {}
  set slice_sram_low {}
  set slice_sram_high {}
  set pins_seen 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [latency $pin $name]
    if {$time eq ""} continue
    set master [master_of $pin]
    set pin_name [get_full_name $pin]
    if {$master eq "phase_slice"} {
      set slice_clock [get_name $pin]
      if {![dict exists $slice_tree $slice_clock registers]} continue
      lassign [dict get $slice_tree $slice_clock registers] low mean high
      puts [format "%s %s %s: %s at %.3f ns, slice registers %.3f to %.3f ns" $mode $corner $name $pin_name $time \
        [expr {$time + $low}] [expr {$time + $high}]]
      lappend slice_low [expr {$time + $low}]
      lappend slice_high [expr {$time + $high}]
      set instance [get_full_name [get_cells -of_objects $pin]]
      set slice_pin($slice_clock,$instance) $time
      set slice_registers($slice_clock,$instance) [list [expr {$time + $low}] [expr {$time + $high}]]
      set slice_sinks($slice_clock,$instance) $slice_registers($slice_clock,$instance)
      if {[dict exists $slice_tree $slice_clock sram]} {
        lassign [dict get $slice_tree $slice_clock sram] sram_low sram_mean sram_high
        set slice_sinks($slice_clock,$instance) [list [expr {min($time + $low, $time + $sram_low)}] \
          [expr {max($time + $high, $time + $sram_high)}]]
        lappend slice_sram_low [expr {$time + $sram_low}]
        lappend slice_sram_high [expr {$time + $sram_high}]
      }
      incr pins_seen
      if {$slice_clock eq "clk_adc" && [dict exists $slice_tree clk_adc capture]} {
        set capture [expr {$time + [lindex [dict get $slice_tree clk_adc capture] 2]}]
        set limit_text [expr {$mode eq "func" ? [format "limit %.3f" $capture_limit] : "no limit in shift mode"}]
        puts [format "%s %s %s: ADC capture registers of %s up to %.3f ns (%s)" $mode $corner $name $instance \
          $capture $limit_text]
        if {$mode eq "func" && $capture > $capture_limit} {
          lappend missed [format "%s: ADC capture insertion %.3f ns over %.3f ns" $name $capture $capture_limit]
        }
      }
    } elseif {[string match RM_* $master]} {
      lappend sram_times $time
      set sram_time($pin_name) $time
    } else {
      lappend flop_times $time
      set flop_time($pin_name) $time
      if {[string match u_loop_port.* $pin_name]} {
        lappend loop_times $time
      }
    }
  }
  if {[llength $flop_times] == 0 && $pins_seen == 0} {
    lappend missed "$name: no registers"
    continue
  }

  # Top registers, loop port and SRAM clock pins
  if {[llength $flop_times]} {
    lassign [spread $flop_times] low mean high skew
    puts [format "%s %s %s: top registers %d, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $mode $corner $name [llength $flop_times] $low $mean $high $skew]
    set top_mean($name) $mean
  }
  if {[llength $loop_times]} {
    lassign [spread $loop_times] low mean high skew
    puts [format "%s %s %s: loop-port registers %d, min %.3f mean %.3f max %.3f ns" $mode $corner $name \
      [llength $loop_times] $low $mean $high]
    if {$mode eq "func" && $corner eq "slow" && ($low < $loop_target - $loop_window || $high > $loop_target + $loop_window)} {
      lappend missed [format "%s: loop-port registers at %.3f to %.3f ns, outside %.1f +/- %.2f ns" $name $low $high \
        $loop_target $loop_window]
    }
  }
  if {[llength $sram_times]} {
    lassign [spread $sram_times] low mean high
    puts [format "%s %s %s: SRAM clock pins %d, insertion min %.3f max %.3f ns, %.3f ns before the top registers' mean" \
      $mode $corner $name [llength $sram_times] $low $high [expr {$top_mean($name) - $low}]]
  }

  # SRAM lead over the flops that drive each SRAM port, held to the plan's 0.4 ns
  foreach pin_name [lsort [array names sram_time]] {
    set pin [get_pins $pin_name]
    set port [string index [get_name $pin] 0]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
      set input_name [get_name $input]
      if {[string match ${port}_* $input_name] && ![string match *BIST* $input_name] && ![string match *CLK $input_name]} {
        lappend inputs $input
      }
    }
    set driver_times {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_register_clock] && [info exists flop_time([get_full_name $start])]} {
        lappend driver_times $flop_time([get_full_name $start])
      }
    }
    if {[llength $driver_times] == 0} {
      puts [format "%s %s %s: %s at %.3f ns, no driving flops of the top on this clock" $mode $corner $name $pin_name \
        $sram_time($pin_name)]
      continue
    }
    lassign [spread $driver_times] low mean high
    set lead [expr {$mean - $sram_time($pin_name)}]
    puts [format "%s %s %s: %s at %.3f ns, %d driving flops %.3f to %.3f ns, lead %.3f ns over their mean (plan up to %.1f)" \
      $mode $corner $name $pin_name $sram_time($pin_name) [llength $driver_times] $low $high $lead $sram_lead_limit]
    if {$lead > $sram_lead_limit} {
      lappend missed [format "%s: %s %.3f ns ahead of its driving flops' mean, over %.1f ns" $name $pin_name $lead \
        $sram_lead_limit]
    }
  }
  array unset flop_time

  # Block-wide, with each slice's registers taken as its pin plus its own tree
  set all_low [concat $flop_times $sram_times $slice_low $slice_sram_low]
  set all_high [concat $flop_times $sram_times $slice_high $slice_sram_high]
  set flop_low [concat $flop_times $slice_low]
  set flop_high [concat $flop_times $slice_high]
  set block_skew [expr {[tcl::mathfunc::max {*}$flop_high] - [tcl::mathfunc::min {*}$flop_low]}]
  set sink_skew [expr {[tcl::mathfunc::max {*}$all_high] - [tcl::mathfunc::min {*}$all_low]}]
  set longest [tcl::mathfunc::max {*}$all_high]
  puts [format "%s %s %s: block registers %.3f to %.3f ns, skew %.3f ns; all sinks skew %.3f ns; insertion max %.3f ns" \
    $mode $corner $name [tcl::mathfunc::min {*}$flop_low] [tcl::mathfunc::max {*}$flop_high] $block_skew $sink_skew $longest]
  foreach {what skew} [list "block registers" $block_skew "all sinks" $sink_skew] {
    if {$skew > $skew_limit} {
      lappend missed [format "%s: skew among %s %.3f ns over %.3f ns" $name $what $skew $skew_limit]
    }
  }
  if {$longest > $insertion_limit} {
    lappend missed [format "%s: insertion %.3f ns over %.3f ns" $name $longest $insertion_limit]
  }
  array unset sram_time
}

# WITHIN EACH SLICE
# From the slice's pin arrivals and its own tree. In func mode each slice clock is its own clock. In shift mode
# scan_clk reaches both of a slice's pins, so its skew within the slice spans both trees.
proc slice_spread {keys table} {
  upvar $table ranges
  set lows {}
  set highs {}
  foreach key $keys {
    lappend lows [lindex $ranges($key) 0]
    lappend highs [lindex $ranges($key) 1]
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  return [list $low $high [expr {$high - $low}]]
}

set instances [lsort -unique [lmap key [array names slice_registers] {lindex [split $key ,] 1}]]
if {[llength $instances] == 0} {
  lappend missed "no slice clock pins"
}
foreach instance $instances {
  if {$mode eq "shift"} {
    set groups [list "both trees" [array names slice_registers *,$instance]]
  } else {
    set groups {}
    foreach key [lsort [array names slice_registers *,$instance]] {
      lappend groups [lindex [split $key ,] 0] [list $key]
    }
  }
  foreach {group keys} $groups {
    lassign [slice_spread $keys slice_registers] low high register_skew
    lassign [slice_spread $keys slice_sinks] sink_low sink_high sink_skew
    puts [format "%s %s: %s %s registers %.3f to %.3f ns, skew %.3f ns; all sinks %.3f to %.3f ns, skew %.3f ns" \
      $mode $corner $instance $group $low $high $register_skew $sink_low $sink_high $sink_skew]
    foreach {what skew} [list registers $register_skew "all sinks" $sink_skew] {
      if {$skew > $slice_skew_limit} {
        lappend missed [format "%s %s: skew among %s %.3f ns over %.3f ns" $instance $group $what $skew $slice_skew_limit]
      }
    }
  }
}

# CLOCK RELATIONS
if {[info exists top_mean(clk_dsp)] && [info exists top_mean(clk_fab)]} {
  puts [format "%s %s: clk_fab mean %.3f ns against clk_dsp mean %.3f ns, difference %+.3f ns" $mode $corner \
    $top_mean(clk_fab) $top_mean(clk_dsp) [expr {$top_mean(clk_fab) - $top_mean(clk_dsp)}]]
}
# In shift mode one scan_clk reaches both pins of a slice, which must see it the slice's offset apart.
if {$mode eq "shift"} {
  foreach key [lsort [array names slice_pin clk_adc,*]] {
    set slice [lindex [split $key ,] 1]
    if {[info exists slice_pin(clk_dsp,$slice)]} {
      puts [format "%s %s: %s clk_adc pin %.3f ns after its clk_dsp pin" $mode $corner $slice \
        [expr {$slice_pin($key) - $slice_pin(clk_dsp,$slice)}]]
    }
  }
}

# CLOCK NETS THAT GAINED SINKS
# An ECO that routes leaf nets of the tree again lists them in CLOCK_NETS, one name a line. Every sink of each
# net is reported, with the registers behind buffers and inverters on it, and each net's sinks are held to the
# insertion and skew limits. A net that reaches a loop-port register fails, since the loop-port leaves must stay
# as signed off.
set net_file [env_or_empty CLOCK_NETS]
if {$net_file ne ""} {
  set listed {}
  if {![file readable $net_file]} {
    lappend missed "cannot read the clock net list $net_file"
  } else {
    set channel [open $net_file]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] ne ""} {
        lappend listed [string trim $line]
      }
    }
    close $channel
    if {[llength $listed] == 0} {
      lappend missed "no net in the clock net list $net_file"
    }
  }
  set measured 0
  set sink_count 0
  foreach name $listed {
    set nets [get_nets -quiet $name]
    if {[llength $nets] != 1} {
      lappend missed "clock net $name: [llength $nets] nets of that name"
      continue
    }
    set sinks {}
    set behind 0
    set others {}
    set queue [list $nets 0]
    while {[llength $queue]} {
      set queue [lassign $queue net depth]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set master [master_of $pin]
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          incr behind [expr {$depth > 0}]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set next [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]]
          if {[llength $next] && [llength [get_pins -quiet -of_objects $next -filter "direction==input"]]} {
            lappend queue $next [expr {$depth + 1}]
          } else {
            lappend others "[get_full_name $pin] (no load)"
          }
        } else {
          lappend others "[get_full_name $pin] ($master)"
        }
      }
    }
    if {[llength $sinks] == 0} {
      lappend missed "clock net $name: no register sinks"
      continue
    }

    set times {}
    set loop_sinks {}
    foreach pin $sinks {
      set pin_name [get_full_name $pin]
      foreach clock [get_property $pin clocks] {
        set time [latency $pin [get_name $clock]]
        if {$time eq ""} {
          lappend missed "clock net $name: no arrival of [get_name $clock] at $pin_name"
          continue
        }
        lappend times $time
        puts [format "%s %s clock net %s: sink %s %s at %.3f ns" $mode $corner $name $pin_name [get_name $clock] $time]
      }
      if {[string match u_loop_port.* $pin_name]} {
        lappend loop_sinks $pin_name
      }
    }
    if {[llength $loop_sinks]} {
      lappend missed "clock net $name: reaches [llength $loop_sinks] loop-port registers, first [lindex $loop_sinks 0]"
    }
    if {[llength $times] == 0} {
      lappend missed "clock net $name: no clock arrives at its sinks"
      continue
    }
    lassign [spread $times] low mean high skew
    puts [format "%s %s clock net %s: sinks %d (%d behind buffers), other loads %d, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $mode $corner $name [llength $sinks] $behind [llength $others] $low $mean $high $skew]
    foreach other $others {
      puts "$mode $corner clock net $name: other load $other"
    }
    if {$high > $insertion_limit} {
      lappend missed [format "clock net %s: insertion %.3f ns over %.3f ns" $name $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend missed [format "clock net %s: skew among its sinks %.3f ns over %.3f ns" $name $skew $skew_limit]
    }
    incr measured
    incr sink_count [llength $sinks]
  }
  puts "$mode $corner: clock nets listed [llength $listed], measured $measured, sinks $sink_count"
}

# VERDICT
foreach line $missed {
  puts "$mode $corner limit missed: $line"
}
if {[llength $missed]} {
  exit 1
}
puts "$mode $corner: clock limits met"
