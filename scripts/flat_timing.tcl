set mode $::env(MODE)
set corner $::env(CORNER)
source flow/common/kit.tcl
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set insertion_limit 5.1
set capture_limit 1.2
set skew_limit 0.8
set slice_skew_limit [expr {[info exists ::env(SLICE_SKEW_LIMIT)] ? $::env(SLICE_SKEW_LIMIT) : 0.6}]
set loop_arrival 4.0
set loop_window 0.3
set missed {}

proc stop {message} {
  puts "$::mode $::corner failed: $message"
  exit 1
}

proc env_value {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}

# INPUTS
# The SPEF files are optional, but once given they must annotate every driven net.
set top_spef [env_value TOP_SPEF]
set slice_spef [env_value SLICE_SPEF]
foreach path [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(SDC) $top_spef $slice_spef] {
  if {$path ne "" && ![file readable $path]} {
    stop "cannot read $path"
  }
}
if {($top_spef eq "") != ($slice_spef eq "")} {
  stop "SPEF given for one level only"
}

# LIBRARIES
read_liberty $cell_libs($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# FLAT LINK
# The top netlist holds the slice as a black box and the slice netlist fills it, so no slice Liberty is read.
# The slice is read last, so that its netlist wins over any empty module of that name in the top's.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design phase_detector

set unlinked {}
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[get_lib_cells -quiet -of_objects $instance] in {"" NULL}} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
$iterator finish
if {[llength $unlinked]} {
  stop "[llength $unlinked] cells without a model, first [lrange $unlinked 0 4]"
}
foreach slice $slices {
  if {[get_cells -quiet $slice/*] eq ""} {
    stop "$slice holds no cells"
  }
}
puts "$mode $corner: $leaves cells linked flat"

# CONSTRAINTS AND PARASITICS
# Port loads from the SDC hold only once the SPEF is read after them, and at_mean_arrival in the SDC
# picks its reference register from the annotated tree, so the SPEF is read on both sides of the SDC.
proc read_parasitics {top_spef slice_spef slices} {
  if {$top_spef eq ""} {
    return
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
read_parasitics $top_spef $slice_spef $slices
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SLICE CROSSINGS
# The slice's SDC bounds its crossings by one clk_dsp period at the pins that capture them and cuts their hold. The
# top's SDC cannot name those pins, since they lie inside the slice, so they are given here for every slice, with
# the same pins as in the slice's SDC. The top's SDC covers rst_dsp_n into the slice's clk_adc reset synchronizer.
if {$mode eq "func"} {
  foreach slice $slices {
    set dsp_captures [get_pins "$slice/u_fifo.u_write_pointer_sync.stage1*/D $slice/u_fifo.u_error_sync.stage1*/D
      $slice/u_fifo.read_data*/D"]
    set adc_synchronizers [get_pins "$slice/u_fifo.u_read_pointer_sync.stage1*/D $slice/u_fifo.u_running_sync.stage1*/D"]
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_adc*] -to $dsp_captures
    set_false_path -hold -from [get_clocks clk_adc*] -to $dsp_captures
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_dsp] -to $adc_synchronizers
    set_false_path -hold -from [get_clocks clk_dsp] -to $adc_synchronizers
  }
}
read_parasitics $top_spef $slice_spef $slices

# Drivers that reach no load carry no parasitics and are passed over. A slice net that leaves by two ports
# (an assign in the slice netlist) is annotated only up to one of them, since OpenSTA joins a block's network
# at one hierarchical pin. Such drivers are listed but do not fail.
proc connected {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

if {$top_spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set partial {}
  set two_port {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section full
      continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [find_pin $name]
    if {$pin eq ""} {
      lappend unannotated $name
      continue
    }
    set loads 0
    set block_ports {}
    foreach other [connected $pin] {
      if {[$other is_hierarchical]} {
        dict incr block_ports [get_full_name [get_cells -of_objects $other]]
      } elseif {$other ne $pin} {
        incr loads
      }
    }
    if {$section eq "full" && $loads > 0} {
      lappend unannotated $name
    } elseif {$section eq "partial"} {
      set joined 0
      dict for {instance count} $block_ports {
        if {$count > 1} {
          set joined 1
        }
      }
      if {$joined} {
        lappend two_port $name
      } else {
        lappend partial $name
      }
    }
  }
  puts [format "%s %s: parasitics missing on %d driven nets and partly on %d, %d block nets leave by two ports" \
    $mode $corner [llength $unannotated] [llength $partial] [llength $two_port]]
  foreach name $two_port {
    puts "$mode $corner: annotated up to one block port only: $name"
  }
  if {[llength $unannotated]} {
    lappend missed "[llength $unannotated] driven nets without parasitics, first [lrange $unannotated 0 4]"
  }
  if {[llength $partial]} {
    lappend missed "[llength $partial] nets partly without parasitics, first [lrange $partial 0 4]"
  }
} else {
  puts "$mode $corner: no SPEF, wire load of the netlist only"
}

# SLACK
# Worst paths, for the log
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "%s %s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  lappend missed [format "setup WNS %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
  lappend missed [format "hold WNS %.3f ns" $hold_wns]
}

# CLOCK ARRIVALS
# Late arrival of the rising clock at every register and SRAM clock pin, and the midpoint of early and late
# arrival for the loop-port registers, since their window counts from the mean as the port budgets do.
proc arrival {pin clock side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {([$path arrival] - [$clock time rise]) * 1e9}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

proc clock_pins_of {data_pins} {
  set pins {}
  foreach data $data_pins {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $data] -filter "is_register_clock"] {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set sram_count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [arrival $pin $clock max]
    if {$time eq ""} {
      lappend missed "$name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend times $time
    set late([get_full_name $pin]) $time
    set is_sram [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]
    if {$is_sram} {
      incr sram_count
    }
    if {[regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]} {
      lappend slice_sinks($slice) $time
      if {!$is_sram} {
        lappend slice_registers($slice) $time
      }
    }
  }
  if {[llength $times] == 0} {
    lappend missed "$name: no registers"
    continue
  }
  lassign [spread $times] low mean high skew
  puts [format "%s %s %s: sinks %d (SRAM %d), insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $mode $corner $name [llength $times] $sram_count $low $mean $high $skew]
  if {$high > $insertion_limit} {
    lappend missed [format "%s: insertion %.3f ns over %.1f ns" $name $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend missed [format "%s: skew %.3f ns over %.1f ns" $name $skew $skew_limit]
  }

  # Within each slice
  foreach slice $slices {
    if {![info exists slice_registers($slice)]} continue
    lassign [spread $slice_registers($slice)] low mean high register_skew
    lassign [spread $slice_sinks($slice)] sink_low sink_mean sink_high sink_skew
    puts [format "%s %s %s: %s registers %d, insertion min %.3f max %.3f ns, skew %.3f ns;\
      all sinks %d (SRAM %d), skew %.3f ns" $mode $corner $name $slice [llength $slice_registers($slice)] $low $high \
      $register_skew [llength $slice_sinks($slice)] [expr {[llength $slice_sinks($slice)] - [llength $slice_registers($slice)]}] \
      $sink_skew]
    foreach {what skew} [list registers $register_skew "registers and SRAM clock pins" $sink_skew] {
      if {$skew > $slice_skew_limit} {
        lappend missed [format "%s: skew among the %s of %s %.3f ns over %.1f ns" $name $what $slice $skew $slice_skew_limit]
      }
    }
  }
  array unset slice_registers
  array unset slice_sinks

  # ADC capture registers
  # In shift mode scan_clk reaches them through each slice's clk_adc leg, which has no limit of its own.
  if {$mode eq "shift"} {
    foreach slice $slices {
      set index [string index $slice end]
      set capture {}
      set ports [get_ports "adc${index}_pulse\[*\] adc${index}_reference\[*\]"]
      foreach pin [clock_pins_of [get_fanout -from $ports -endpoints_only -flat]] {
        if {[info exists late($pin)]} {
          lappend capture $late($pin)
        }
      }
      if {[llength $capture] == 0} {
        lappend missed "$name: no ADC capture registers in $slice"
        continue
      }
      lassign [spread $capture] low mean high skew
      puts [format "%s %s %s: ADC capture registers of %s %d, insertion min %.3f max %.3f ns (no limit in shift mode)" \
        $mode $corner $name $slice [llength $capture] $low $high]
    }
  }
  if {[regexp {^clk_adc(\d)$} $name -> slice]} {
    set capture {}
    set ports [get_ports "adc${slice}_pulse\[*\] adc${slice}_reference\[*\]"]
    foreach pin [clock_pins_of [get_fanout -from $ports -endpoints_only -flat]] {
      if {[info exists late($pin)]} {
        lappend capture $late($pin)
      }
    }
    if {[llength $capture] == 0} {
      lappend missed "$name: no ADC capture registers"
    } else {
      lassign [spread $capture] low mean high skew
      puts [format "%s %s %s: ADC capture registers %d, insertion min %.3f max %.3f ns" \
        $mode $corner $name [llength $capture] $low $high]
      if {$high > $capture_limit} {
        lappend missed [format "%s: ADC capture insertion %.3f ns over %.1f ns" $name $high $capture_limit]
      }
    }
  }
  array unset late
}

# LOOP-PORT REGISTERS
# The output registers drive loop_* outputs, the input registers take loop_* inputs. The 4.0 ns is a
# slow-corner figure of the functional tree, so the window binds there. Other sessions print the arrivals.
set loop_registers [clock_pins_of [get_fanout -from [get_ports loop_* -filter "direction==input"] -endpoints_only -flat]]
foreach start [get_fanin -to [get_ports loop_* -filter "direction==output"] -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} {
    lappend loop_registers [get_full_name $start]
  }
}
set loop_registers [lsort -unique $loop_registers]
set loop_clock [lindex [all_clocks] [lsearch [lmap clock [all_clocks] {get_name $clock}] clk_dsp]]
if {$loop_clock eq ""} {
  set loop_clock [lindex [all_clocks] 0]
}
if {[llength $loop_registers] == 0} {
  lappend missed "no loop-port registers"
} else {
  set times {}
  foreach pin $loop_registers {
    set early [arrival [get_pins $pin] $loop_clock min]
    set late [arrival [get_pins $pin] $loop_clock max]
    if {$early eq "" || $late eq ""} {
      lappend missed "[get_name $loop_clock]: no arrival at $pin"
      continue
    }
    lappend times [expr {($early + $late) / 2}]
  }
  lassign [spread $times] low mean high skew
  puts [format "%s %s %s: loop-port registers %d, arrival min %.3f mean %.3f max %.3f ns (window %.1f +/- %.1f)" \
    $mode $corner [get_name $loop_clock] [llength $times] $low $mean $high $loop_arrival $loop_window]
  if {$mode eq "func" && $corner eq "slow"} {
    if {$low < $loop_arrival - $loop_window || $high > $loop_arrival + $loop_window} {
      lappend missed [format "loop-port registers at %.3f to %.3f ns, outside %.1f +/- %.1f ns" $low $high \
        $loop_arrival $loop_window]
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
puts "$mode $corner: flat timing limits met"
