# LOOP-PORT CLOCK ARRIVAL
# The clk_dsp arrival of each loop-port register on a routed layout and its extraction, at the slow corner alone,
# as flat timing reads it: the midpoint of early and late arrival. Run by the top's first ECO round in a session of
# its own, since with both corners loaded the early arrival is the fast corner's.
# The registers under LOOP_CLOCK_LOW on one clock net are moved together behind a buffer of their own (sg13g2_buf_2
# for one or two, sg13g2_buf_4 for more), at the mean of their clock pins, and the group is timed again after each
# stage, until its earliest midpoint reaches LOOP_CLOCK_AIM, three stages at most. New nets read as pins alone.
# Prints one line a register and one a group, which the ECO round reads and repeats:
#   loop clock PIN early E late L midpoint M
#   loop clock trim NET CELL STAGES midpoint M to M2 pins PIN...
source flow/common/load.tcl
source flow/phase_detector/setup.tcl
set ::clock_tree_built 1
if {$corner_names ne "slow"} {
  puts "loop clock: the session must hold the slow corner alone, not $corner_names"
  exit 1
}
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_PREFIX)_slow.spef
set low $::env(LOOP_CLOCK_LOW)
set aim $::env(LOOP_CLOCK_AIM)
set stage_limit 3

set clock [get_clocks clk_dsp]
# Arrivals are read after a full timing update
puts [format "loop clock: setup WNS %.3f ns before" [sta::worst_slack -max]]
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {([$path arrival] - [$::clock time rise]) * 1e9}]
}
proc midpoint {pin} {
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} {
    puts "loop clock: no clk_dsp arrival at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late [expr {($early + $late) / 2}]]
}

# The registers of flat timing's loop-port window: those that take loop_* inputs and those that drive loop_* outputs
set registers {}
foreach data [get_fanout -from [get_ports loop_* -filter "direction==input"] -endpoints_only -flat] {
  foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $data] -filter "is_register_clock"] {
    lappend registers [get_full_name $pin]
  }
}
foreach start [get_fanin -to [get_ports loop_* -filter "direction==output"] -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} {
    lappend registers [get_full_name $start]
  }
}
set registers [lsort -unique $registers]
if {[llength $registers] == 0} {
  puts "loop clock: no loop-port registers"
  exit 1
}

set groups [dict create]
set low_count 0
foreach name $registers {
  lassign [midpoint [get_pins $name]] early late middle
  puts [format "loop clock %s early %.3f late %.3f midpoint %.3f" $name $early $late $middle]
  if {$middle < $low} {
    dict lappend groups [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName] $name
    incr low_count
  }
}

proc group_low {names} {
  sta::worst_slack -max
  return [tcl::mathfunc::min {*}[lmap name $names {lindex [midpoint [get_pins $name]] 2}]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {net names} $groups {
  set cell [expr {[llength $names] > 2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  set pins [get_pins $names]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  set first [group_low $names]
  set middle $first
  set stages 0
  while {$middle < $aim && $stages < $stage_limit} {
    incr stages
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name loop_clock_trial_$count -net_name loop_clock_trial_net_$count
    set middle [group_low $names]
  }
  puts [format "loop clock trim %s %s %d midpoint %.3f to %.3f pins %s" $net $cell $stages $first $middle $names]
}
puts "loop clock: [llength $registers] registers, $low_count under $low ns on [dict size $groups] clock nets"
