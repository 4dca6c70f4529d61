set corner $::env(CORNER)
set work $::env(WORK)
source flow/common/kit.tcl

# A view may be optimistic against flat by this much at most (ns). The view's clock pin is a lumped capacitance,
# where the netlist has the port net's resistance, and the trunk buffer's delay into it differs by up to about
# 0.017 ns at the fast corner.
set limit [expr {[info exists ::env(VIEW_LIMIT)] ? $::env(VIEW_LIMIT) : 0.020}]

# The fast view serves hold, so it is judged at the early end and at input hold, and the others at the late
# end and at input setup. The figures of the other ends are printed.
set judged [expr {$corner eq "fast" ? {early hold} : {late setup}}]

proc stop {message} {
  puts "view $::corner failed: $message"
  exit 1
}

# BOTH SIDES
# The flat netlist and the view are timed in a session each, under the same constraints on the same port
# names, and their figures are compared port by port.
if {![info exists ::env(SIDE)]} {
  foreach path [list $::env(NETLIST) $::env(VIEW) $::env(SPEF)] {
    if {![file readable $path]} {
      stop "cannot read $path"
    }
  }
  file mkdir $work
  foreach side {flat view} {
    file delete $work/${side}_$corner.txt
    set ::env(SIDE) $side
    if {[catch {exec sta -no_init -no_splash -exit [info script] > $work/${side}_$corner.log 2>@1}]} {
      stop "the $side session stopped, see $work/${side}_$corner.log"
    }
  }
  foreach side {flat view} {
    set channel [open $work/${side}_$corner.txt]
    foreach line [split [string trim [read $channel]] \n] {
      set figures($side,[lindex $line 0],[lindex $line 1]) [lrange $line 2 end]
    }
    close $channel
  }

  # Early and late arrival at each output, hold and setup slack from each input. A positive difference is
  # how far the view is optimistic.
  set report [open $work/view_against_flat_$corner.txt w]
  puts $report "pin flat_early view_early flat_late view_late | flat_hold view_hold flat_setup view_setup (ns)"
  set worst [dict create early {0 none} late {0 none} hold {0 none} setup {0 none}]
  set missing {}
  foreach key [lsort -dictionary [array names figures flat,*]] {
    lassign [split $key ,] side kind port
    if {![info exists figures(view,$kind,$port)]} {
      lappend missing $port
      continue
    }
    lassign $figures(flat,$kind,$port) flat_first flat_second
    lassign $figures(view,$kind,$port) view_first view_second
    if {$kind eq "output"} {
      set differences [list early [expr {$view_first - $flat_first}] late [expr {$flat_second - $view_second}]]
    } else {
      set differences [list hold [expr {$view_first - $flat_first}] setup [expr {$view_second - $flat_second}]]
    }
    puts $report [format "%s %s %.3f %.3f %.3f %.3f" $kind $port $flat_first $view_first $flat_second $view_second]
    foreach {name difference} $differences {
      if {$difference > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $difference $port]
      }
    }
  }
  close $report
  if {[llength $missing]} {
    stop "[llength $missing] ports timed flat but not in the view, first [lrange $missing 0 4]"
  }

  set missed 0
  foreach name {early late hold setup} {
    lassign [dict get $worst $name] difference port
    puts [format "view %s: %s end optimistic by %.3f ns at most (%s)%s" $corner $name $difference $port \
      [expr {$name in $judged ? "" : ", not judged"}]]
    if {$name in $judged && $difference > $limit} {
      set missed 1
    }
  }
  if {$missed} {
    stop [format "the view is optimistic by more than %.3f ns" $limit]
  }
  puts [format "view %s: within %.3f ns of flat at every port" $corner $limit]
  exit 0
}

# ONE SIDE
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set side $::env(SIDE)
read_liberty $cell_libs($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# Ports from the netlist's declarations, as write_verilog gives them
set inputs {}
set outputs {}
set declarations {}
set channel [open $::env(NETLIST)]
set in_slice 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+phase_slice\y} $line]} {
    set in_slice 1
  }
  if {!$in_slice} continue
  if {[regexp {^\s*endmodule} $line]} break
  if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} continue
  lappend declarations [list $line $name]
  if {$high eq ""} {
    lappend ${direction}s $name
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    lappend ${direction}s "$name\[$bit\]"
  }
}
close $channel
if {![llength $inputs] || ![llength $outputs]} {
  stop "no ports of phase_slice in $::env(NETLIST)"
}

# The view goes in under a wrapper with the netlist's own ports, so that both sides take the same constraints.
if {$side eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design phase_slice
} else {
  if {[catch {read_liberty $::env(VIEW)} message]} {
    stop "Liberty not read: $message"
  }
  if {[get_lib_cells -quiet */phase_slice] eq ""} {
    stop "no cell phase_slice in $::env(VIEW)"
  }
  set channel [open $work/view_wrapper.v w]
  puts $channel "module view_wrapper ([join [lmap entry $declarations {lindex $entry 1}] {, }]);"
  foreach entry $declarations {
    puts $channel [lindex $entry 0]
  }
  puts $channel "  phase_slice view ([join [lmap entry $declarations {format ".%s(%s)" [lindex $entry 1] [lindex $entry 1]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $work/view_wrapper.v
  link_design view_wrapper
}

# CONSTRAINTS
# As the top times the slice: its clocks propagated from its pins, driven by the top's trunk buffer, 5% derates,
# buf_2 on the data inputs, 10 fF on the outputs and 50 ps of hold uncertainty
create_clock -name clk_dsp -period 7.5 [get_ports clk_dsp]
create_clock -name clk_adc -period 10.0 [get_ports clk_adc]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_adc}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 0.010 [all_outputs]
# Asynchronous reset and the slice's crossings, as the slice's own constraints give them
set_false_path -from [get_ports rst_adc_n]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_adc]

set timed_inputs {}
foreach port $inputs {
  if {$port in {clk_dsp clk_adc test_mode scan_en rst_adc_n}} continue
  lappend timed_inputs $port
  set clock [expr {[string match adc_* $port] || $port eq "scan_in\[3\]" ? "clk_adc" : "clk_dsp"}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach port $outputs {
  set clock [expr {$port eq "scan_out\[3\]" ? "clk_adc" : "clk_dsp"}]
  set_output_delay 0 -clock $clock [get_ports $port]
}

# The SPEF goes in once, after the port loads.
if {$side eq "flat"} {
  read_spef $::env(SPEF)
}
sta::worst_slack -max
sta::worst_slack -min

# FIGURES
# Arrival after the clock edge at each output, earliest and latest over both transitions
proc arrival {name side} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path ne "NULL" && $path ne ""} {
      lappend times [expr {[$path arrival] * 1e9}]
    }
  }
  if {$times eq ""} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Slack of the worst path from an input
proc input_slack {port kind} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $kind -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set channel [open $work/${side}_$corner.txt w]
foreach port $outputs {
  set early [arrival $port min]
  set late [arrival $port max]
  if {$early ne "" && $late ne ""} {
    puts $channel [format "output %s %.4f %.4f" $port $early $late]
  }
}
foreach port $timed_inputs {
  set hold [input_slack $port min]
  set setup [input_slack $port max]
  if {$hold ne "" && $setup ne ""} {
    puts $channel [format "input %s %.4f %.4f" $port $hold $setup]
  }
}
close $channel
