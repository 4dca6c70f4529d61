source scripts/clock_load.tcl

set mode $::env(MODE)
set corner [lindex $corner_names 0]
if {$spef eq ""} {
  puts "$mode $corner: $::env(IN) on placement estimates"
} else {
  puts "$mode $corner: $::env(IN) with $spef"
}
puts "$mode $corner: insertion is the late arrival of the rising clock at each clock pin from the clock's port,\
  with the late derate; skew is the spread of that arrival over the named sinks"

# LIMITS
# Skew within the slice, flops and SRAM clock pins alike, and the insertion at the ADC capture registers
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set capture_limit [expr {[info exists ::env(CAPTURE_INSERTION_LIMIT)] ? $::env(CAPTURE_INSERTION_LIMIT) : 1.2}]
set lead_aim 0.4
set missed {}
set slice_flop_times {}
set slice_sink_times {}

# Late latency of the rising clock at a register pin, in ns
proc latency {pin clock} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {([$path arrival] - [$clock time rise]) * 1e9}]
}

proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

# SINKS
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~RM_*" *] -filter "is_register_clock"]
set capture_pins {}
foreach data [get_fanout -from [get_ports {adc_pulse[*] adc_reference[*]}] -endpoints_only -flat] {
  foreach pin [get_pins -of_objects [get_cells -of_objects $data] -filter "is_register_clock"] {
    lappend capture_pins [get_full_name $pin]
  }
}
if {[llength $sram_pins] == 0 || [llength $capture_pins] == 0} {
  lappend missed "no SRAM clock pins or no ADC capture registers found"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set flop_times {}
  set sram_times {}
  set capture_times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [latency $pin $clock]
    if {$time eq ""} {
      lappend missed "$name: no arrival at [get_full_name $pin]"
      continue
    }
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_times $time
      set sram_time([get_full_name $pin]) $time
    } else {
      lappend flop_times $time
      set flop_time([get_full_name $pin]) $time
    }
    if {[get_full_name $pin] in $capture_pins} {
      lappend capture_times $time
    }
  }
  if {[llength $flop_times] == 0} {
    lappend missed "$name: no registers"
    continue
  }
  lappend slice_flop_times {*}$flop_times
  lappend slice_sink_times {*}$flop_times {*}$sram_times

  # Insertion and skew
  lassign [spread $flop_times] low mean high flop_skew
  puts [format "%s %s %s: registers %d, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $mode $corner $name [llength $flop_times] $low $mean $high $flop_skew]
  set all_skew $flop_skew
  if {[llength $sram_times]} {
    lassign [spread $sram_times] low mean high skew
    puts [format "%s %s %s: SRAM clock pins %d, insertion min %.3f mean %.3f max %.3f ns" \
      $mode $corner $name [llength $sram_times] $low $mean $high]
    lassign [spread [concat $flop_times $sram_times]] low mean high all_skew
    puts [format "%s %s %s: all sinks %d, skew %.3f ns" $mode $corner $name [expr {[llength $flop_times] + [llength $sram_times]}] $all_skew]
  }
  foreach {what skew} [list registers $flop_skew "all sinks" $all_skew] {
    if {$skew > $skew_limit} {
      lappend missed [format "%s: skew among %s %.3f ns over %.3f ns" $name $what $skew $skew_limit]
    }
  }

  # ADC capture registers
  # The 1.2 ns limit is clk_adc's. In shift mode scan_clk reaches these registers by design 1.35 ns after the
  # slice's clk_dsp pin, so there only the figure is printed.
  if {[llength $capture_times]} {
    lassign [spread $capture_times] low mean high skew
    set limit_text [format "limit %.3f" $capture_limit]
    if {$mode ne "func"} {
      set limit_text "no limit in shift mode"
    }
    puts [format "%s %s %s: ADC capture registers %d, insertion min %.3f mean %.3f max %.3f ns (%s)" \
      $mode $corner $name [llength $capture_times] $low $mean $high $limit_text]
    if {$mode eq "func" && $high > $capture_limit} {
      lappend missed [format "%s: ADC capture insertion %.3f ns over %.3f ns" $name $high $capture_limit]
    }
  }

  # SRAM lead over the flops that drive each SRAM port
  foreach pin $sram_pins {
    set pin_name [get_full_name $pin]
    if {![info exists sram_time($pin_name)]} continue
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
      puts [format "%s %s %s: %s at %.3f ns, no driving flops on this clock" $mode $corner $name $pin_name $sram_time($pin_name)]
      continue
    }
    lassign [spread $driver_times] low mean high skew
    puts [format "%s %s %s: %s at %.3f ns, %d driving flops %.3f to %.3f ns, lead %.3f ns over their mean (aim up to %.1f)" \
      $mode $corner $name $pin_name $sram_time($pin_name) [llength $driver_times] $low $high \
      [expr {$mean - $sram_time($pin_name)}] $lead_aim]
  }
  array unset sram_time
  array unset flop_time
}

# BOTH TREES IN SHIFT MODE
# scan_clk reaches both of the slice's trees, so its skew within the slice spans them. The clk_adc leg's offset
# is the SDC's model of the top's delay, measured when the SDC is read, so the figure is taken only with SPEF,
# which is read ahead of the SDC. Flat timing gives the figure of record.
if {$mode eq "shift" && $spef ne "" && [llength $slice_flop_times]} {
  lassign [spread $slice_flop_times] low mean high flop_skew
  lassign [spread $slice_sink_times] sink_low sink_mean sink_high sink_skew
  puts [format "%s %s both trees: registers %d, insertion min %.3f max %.3f ns, skew %.3f ns;\
    all sinks %d, skew %.3f ns (clk_adc leg at its modelled offset)" $mode $corner [llength $slice_flop_times] \
    $low $high $flop_skew [llength $slice_sink_times] $sink_skew]
  foreach {what skew} [list registers $flop_skew "all sinks" $sink_skew] {
    if {$skew > $skew_limit} {
      lappend missed [format "both trees: skew among %s %.3f ns over %.3f ns" $what $skew $skew_limit]
    }
  }
}

# VERDICT
foreach line $missed {
  puts "$mode $corner limit missed: $line"
}
if {[llength $missed]} {
  exit 1
}
puts "$mode $corner: clock limits met"
