source flow/common/load.tcl
source flow/phase_slice/setup.tcl
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# Taken off clk_dsp while the tree is built, or the builder balances them on a macro tree of their own.
# They are hung back on an upper level of the register tree afterwards, so they see the clock ahead of their flops.
set sram_clock_pins {u_filter.u_history.u_macro/A_CLK u_corrector.u_table.u_macro/A_CLK u_corrector.u_table.u_macro/B_CLK}
foreach name $sram_clock_pins {
  [$block findITerm $name] disconnect
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the leaves. Branch points closer than 600 um get no buffer of their own,
# which keeps the tree's levels few.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -branching_point_buffers_distance 600 -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# SKEW TRIM
# A register more than 0.15 ns early (hung alone on a branch net) gets a buffer of its own. A leaf more than
# 0.15 ns late moves up to the net above its driver, if that net drives at most four loads.
estimate_parasitics -placement
sta::worst_slack -max

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [$path arrival]
}

set clock_pins [all_registers -clock [get_clocks clk_dsp] -clock_pins -edge_triggered]
set times {}
foreach pin $clock_pins {
  set time [late_arrival $pin]
  if {$time ne ""} {
    lappend times $time
    set arrival([get_full_name $pin]) $time
  }
}
set clock_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set late_nets {}
set trims 0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {![info exists arrival($name)]} continue
  if {$arrival($name) < $clock_mean - 0.15e-9} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] skew_trim_[incr trims]]
    set buffered [odb::dbNet_create $block skew_trim_net_$trims]
    $buffered setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Skew trim: %s at %.3f ns gets a buffer" $name [expr {$arrival($name) * 1e9}]]
  } elseif {$arrival($name) > $clock_mean + 0.15e-9} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ni $late_nets} {
      lappend late_nets $net
    }
  }
}

foreach net $late_nets {
  set leaf [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
  set leaf_input [$leaf findITerm A]
  set parent [[$leaf_input getNet] getFirstOutput]
  if {$parent eq "NULL" || ![string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} continue
  set above [[[$parent getInst] findITerm A] getNet]
  if {[llength [$above getITerms]] > 5} continue
  $leaf_input disconnect
  $leaf_input connect $above
  puts "Skew trim: [$leaf getName] moved up to [$above getName]"
}
detailed_placement

# SRAM TAPS
# Each SRAM clock pin joins the buffered clk_dsp net, ahead of the gates, whose arrival lies nearest to its
# driving flops' mean less the lead, but within reach of the latest register, from at most 500 um away.
set sram_lead 0.35
set sram_reach 0.5
estimate_parasitics -placement
sta::worst_slack -max

set taps {}
set pending [list [[$block findBTerm clk_dsp] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm X] getNet]
    if {$next eq "NULL"} continue
    lappend pending $next
    if {[llength [$next getITerms]] < 9} {
      lappend taps $next [get_pins [$inst getName]/X] [$inst getLocation]
    }
  }
}
puts "SRAM taps: [expr {[llength $taps] / 3}] candidate nets"

foreach name $sram_clock_pins {
  set iterm [$block findITerm $name]
  set port [string index [lindex [split $name /] 1] 0]
  set inputs [get_pins -of_objects [get_cells [lindex [split $name /] 0]] -filter "direction==input"]
  set data {}
  foreach pin $inputs {
    if {[string match ${port}_* [get_name $pin]] && ![string match *BIST* [get_name $pin]] && ![string match *CLK [get_name $pin]]} {
      lappend data $pin
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend arrivals [late_arrival $start]
    }
  }
  set registers {}
  foreach clock_pin [all_registers -clock [get_clocks clk_dsp] -clock_pins -edge_triggered] {
    set time [late_arrival $clock_pin]
    if {$time ne ""} {
      lappend registers $time
    }
  }

  # A port fed only from the slice pins is set against every register of the clock
  if {[llength $arrivals] == 0} {
    set arrivals $registers
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {max($mean - $sram_lead * 1e-9, [tcl::mathfunc::max {*}$registers] - $sram_reach * 1e-9)}]

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_cost 1e9
  foreach {net driver location} $taps {
    set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    set time [late_arrival $driver]
    if {$time eq "" || $distance > 500} continue
    set cost [expr {abs($time + $distance * 0.2e-12 - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_distance $distance
      set best_time $time
    }
  }
  $iterm connect $best
  puts [format "SRAM tap: %s on %s, %d flops at mean %.3f ns, tap at %.3f ns and %.0f um" $name [$best getName] \
    [llength $arrivals] [expr {$mean * 1e9}] [expr {$best_time * 1e9}] $best_distance]
}

# PORT BUDGETS
# The constraints count the ports from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose

# SUPPLY PINS
global_connect

# REPORT
estimate_parasitics -placement
report_clock_skew -corner slow
stage_report cts

write_db $out/cts.odb
