source flow/common/load.tcl
source flow/phase_detector/setup.tcl
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# TARGETS
# Every register sees clk_dsp at 4.0 ns at the slow corner, the slices' registers through their own tree.
set register_target 4.0
set slice_tree {}
set channel [open $::env(SLICE_LATENCY)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 7 && [lindex $line 1] eq "slow"} {
    dict set slice_tree [lindex $line 2] [lindex $line 3] [lrange $line 4 6]
  }
}
close $channel
set slice_dsp_mean [lindex [dict get $slice_tree clk_dsp registers] 1]
# The slice's shift constraints declare scan_clk at its clk_adc pin this much after its clk_dsp pin.
set scan_adc_offset 1.35
set sram_lead 0.25
# Release 1.4's tree aims every capture SRAM at the mean of all clk_dsp registers and leaves the loop-port
# registers where the tree puts them. A later release's settings file (TREE_SETTINGS) may aim each SRAM port at the
# flops that drive it (sram_reference driving) and give loop-port registers below a floor a buffer of their own.
set sram_reference registers
set loop_clock_floor ""
if {[info exists ::env(TREE_SETTINGS)] && $::env(TREE_SETTINGS) ne ""} {
  source $::env(TREE_SETTINGS)
}
set tolerance 0.04
set trunk_buffer sg13g2_buf_8
set delay_buffer sg13g2_buf_4
set trunk_step 250.0

# TREE HELPERS
proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {max(0, $x - [[$inst getMaster] getWidth] / 2)}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# A buffer between a net's driver and all of its loads; returns the buffer
proc buffer_net {net master name x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [new_buffer $master $name $x $y]
  set out [[$inst findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  return $inst
}

# A buffer in front of the given load pins only, placed at their centre; returns the buffer
proc buffer_pins {iterms master name} {
  set net [[lindex $iterms 0] getNet]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set inst [new_buffer $master $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set out [[$inst findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  return $inst
}

# Buffers every trunk_step along an L-shaped path, vertical first; returns the net of the last one
proc trunk {net x0 y0 x1 y1 prefix} {
  global trunk_step trunk_buffer
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages * $::dbu}]
    set vertical [expr {abs($y1 - $y0)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set inst [new_buffer $trunk_buffer ${prefix}_[incr ::trunk_count($prefix)] [expr {int($x)}] [expr {int($y)}]]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Late latency of a rising edge of the named clock at a pin, in ns
proc latency {pin clock_name} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock_name} continue
    set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc refresh {} {
  estimate_parasitics -placement
  sta::worst_slack -max
}

# Flop clock pins of a clock with their latency, macros and slices left out
proc flop_latencies {clock_name} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set time [latency $pin $clock_name]
    if {$time ne ""} {
      lappend found $pin $time
    }
  }
  return $found
}

proc mean_of {pairs} {
  set times [dict values $pairs]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pins_mean {iterms clock_name} {
  set times {}
  foreach iterm $iterms {
    lappend times [latency [sta_pin $iterm] $clock_name]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Pads each pin's leg with buffers in front of it until it is within the tolerance of its target
proc pad_pins {iterms clock_name target prefix} {
  global delay_buffer tolerance
  for {set round 0} {$round < 30} {incr round} {
    refresh
    set early {}
    foreach iterm $iterms {
      if {[latency [sta_pin $iterm] $clock_name] < $target - $tolerance} {
        lappend early $iterm
      }
    }
    if {![llength $early]} {
      return
    }
    foreach iterm $early {
      buffer_pins [list $iterm] $delay_buffer ${prefix}_[incr ::trunk_count($prefix)]
    }
  }
}

# Adds buffers on a net until the measure reaches its target less half a stage; returns the count. The first
# buffer gives the delay of a stage, which sets how many follow at once.
proc pad_net {net_name measure target prefix} {
  global delay_buffer
  set count 0
  set step 0.0
  refresh
  set now [uplevel #0 $measure]
  while {$count < 40 && ($count == 0 || $now < $target - $step / 2)} {
    if {$count == 1 && $now > $before} {
      set step [expr {$now - $before}]
      set stages [expr {max(1, int(round(($target - $now) / $step)))}]
    } else {
      set stages 1
    }
    set before $now
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [$::block findNet $net_name]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      buffer_net $net $delay_buffer ${prefix}_[incr ::trunk_count($prefix)] $x $y
      incr count
    }
    refresh
    set now [uplevel #0 $measure]
  }
  puts [format "%s: %d buffers, now %.3f ns against %.3f ns" $prefix $count $now $target]
  return $count
}

# LOOP-PORT REGISTERS
# The placer leaves about half of the loop-port output registers near their slices in the west, 2 to 3 mm from
# their pins, with repeaters up to the pin, which takes the output setup window. Before the tree is built each
# output register is moved beside its pin, the buffer at the pin is kept as the port buffer and the repeaters
# between them are taken out. The result buses from the slices then cross the block ahead of the register, as
# the floorplan plans.
proc drives_nothing {inst} {
  set out [[$inst findITerm X] getNet]
  return [expr {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0}]
}

set core [$block getCoreArea]
set moved 0
set removed 0
foreach port [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set repeaters {}
  set driver [[$net getFirstOutput] getInst]
  while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    lappend repeaters $driver
    set net [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
  }
  if {![string match sg13g2_sdf* [[$driver getMaster] getName]]} continue
  set pin_y [[$bterm getBBox] yMin]
  set beside_x [expr {[$core xMax] - [[$driver getMaster] getWidth] - [um 20]}]
  if {[llength $repeaters] > 1} {
    set port_buffer [lindex $repeaters 0]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $net
    foreach repeater [lrange $repeaters 1 end] {
      if {[drives_nothing $repeater]} {
        set repeater_net [[$repeater findITerm X] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $repeater_net
        incr removed
      }
    }
    $port_buffer setLocation [expr {[$core xMax] - [[$port_buffer getMaster] getWidth]}] $pin_y
  }
  lassign [$driver getLocation] x y
  if {abs($x - $beside_x) + abs($y - $pin_y) > [um 100]} {
    $driver setLocation $beside_x $pin_y
    incr moved
  }
}
puts "loop-port registers: $moved moved beside their pins, $removed repeaters taken out"
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_before_route -repair_tns 100
detailed_placement

# CLOCK MUXES AND SINKS
set dsp_mux [$block findInst u_clock_mux_dsp.u_cell]
set fab_mux [$block findInst u_clock_mux_fab.u_cell]
set dsp_net [[$dsp_mux findITerm X] getNet]
set fab_net [[$fab_mux findITerm X] getNet]

# The slices' clk_dsp pins get a trunk of their own, and the capture SRAMs hang on the register tree later.
# Both are taken off dsp_clk while the tree is built.
set slice_pins {}
set sram_pins {}
foreach iterm [$dsp_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $slice_master} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $slice_pins $sram_pins] {
  $iterm disconnect
}
puts "off dsp_clk: [llength $slice_pins] slice pins, [llength $sram_pins] SRAM clock pins"

# REGISTER TREES
# Liberty's fanout limit of 8 binds the leaves. The top's registers lie in a strip 3.6 mm long, so the tree
# gets a buffer every 100 um and at every branch point beyond 200 um, and its buffers keep off the slices.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -branching_point_buffers_distance 200 -obstruction_aware -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# FANOUT SPLIT
# On a gated net whose registers lie close together the tree builder can hang all its level-4 buffers on the
# root (16 on lane 0's polynomial clock in run top_lanes_route_12). Any clock net over the fanout limit has its
# loads cut into groups of at most eight along the net's longer side, each behind a buffer of its own.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [location_of $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    buffer_pins [lrange $sorted $first [expr {$first + $size - 1}]] sg13g2_buf_16 clock_split_[incr split_count]
  }
}
puts "fanout split: $split_count buffers"

# SKEW TRIM
# A register more than the threshold off the mean moves to the nearest leaf of its own clock gate, within 80 um
# and with room for a load, whose registers lie nearer the mean. An early register with no such leaf gets a
# buffer of its own. In the first pass late registers with no such leaf are split off their leaf in groups
# within 40 um, each group on a new leaf buffer driven from the net above, which takes the long leaf wire away.
# Clock root of a leaf: the first instance above it that is not a buffer (a clock gate or a mux)
proc domain_of {inst} {
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set inst [[[$inst findITerm A] getNet] getFirstOutput]
    if {$inst eq "NULL"} {
      return ""
    }
    set inst [$inst getInst]
  }
  return [$inst getName]
}

proc trim_skew {clock_name threshold split_late} {
  global block dbu
  refresh
  set times [flop_latencies $clock_name]
  set clock_mean [mean_of $times]

  # Leaf buffers with the mean arrival of their registers
  set leaves [dict create]
  dict for {pin time} $times {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    # An early register's own sg13g2_buf_2 takes no more registers: one that took eight in the second pass drove
    # them at 162.86 ps of clock slew at the typical corner (run top_lanes_route_8).
    if {[string match skew_trim_* [$leaf getName]] && [[$leaf getMaster] getName] eq "sg13g2_buf_2"} continue
    dict lappend leaves [$leaf getName] $time
  }
  set leaf_data {}
  dict for {name values} $leaves {
    set leaf [$block findInst $name]
    set net [[$leaf findITerm X] getNet]
    lappend leaf_data [list $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {[llength [$net getITerms]] - 1}] {*}[$leaf getLocation] [domain_of $leaf]]
  }

  set moved 0
  set buffered 0
  set late [dict create]
  dict for {pin time} $times {
    if {abs($time - $clock_mean) <= $threshold} continue
    set iterm [sta::sta_to_db_pin $pin]
    set own_leaf [[[$iterm getNet] getFirstOutput] getInst]
    set domain [domain_of $own_leaf]
    lassign [location_of $iterm] x y
    set best ""
    set best_cost [expr {abs($time - $clock_mean)}]
    set index 0
    foreach entry $leaf_data {
      lassign $entry name leaf_time loads leaf_x leaf_y leaf_domain
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$leaf_domain eq $domain && $loads < 8 && $distance < 80 && abs($leaf_time - $clock_mean) + 0.02 < $best_cost} {
        set best $index
        set best_cost [expr {abs($leaf_time - $clock_mean) + 0.02}]
      }
      incr index
    }
    if {$best ne ""} {
      lassign [lindex $leaf_data $best] name leaf_time loads
      $iterm disconnect
      $iterm connect [[[$block findInst $name] findITerm X] getNet]
      lset leaf_data $best 2 [expr {$loads + 1}]
      incr moved
    } elseif {$time < $clock_mean - $threshold} {
      buffer_pins [list $iterm] sg13g2_buf_2 skew_trim_[incr ::trim_count]
      incr buffered
    } elseif {$split_late} {
      dict lappend late [$own_leaf getName] $iterm
    }
  }

  # Late registers with no nearer leaf, in groups within 40 um, each on a new leaf driven from the net above.
  # A net above takes at most two new leaves, since more loads there make all of its leaves late. A group more
  # than 150 um from the driver of the net above stays on its leaf: in run top_eco_3 such groups hung 0.9 to
  # 1.2 mm from their drivers and arrived up to 0.74 ns late once routed.
  set groups 0
  set added [dict create]
  dict for {name iterms} $late {
    set leaf [$block findInst $name]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set above [[$leaf findITerm A] getNet]
    set pending [lsort -command {apply {{a b} {expr {[lindex [location_of $a] 0] - [lindex [location_of $b] 0]}}}} $iterms]
    while {[llength $pending]} {
      lassign [location_of [lindex $pending 0]] first_x first_y
      set group {}
      set rest {}
      foreach iterm $pending {
        lassign [location_of $iterm] x y
        if {[llength $group] < 8 && abs($x - $first_x) <= 40 * $dbu && abs($y - $first_y) <= 40 * $dbu} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set pending $rest
      if {[dict exists $added [$above getName]] && [dict get $added [$above getName]] >= 2} continue
      # The net above keeps to the fanout limit of 8 too: two new leaves on a net of eight loads left ten in run
      # top_lanes_route_10.
      if {[llength [$above getITerms]] - 1 >= 8} continue
      lassign [[[$above getFirstOutput] getInst] getLocation] above_x above_y
      set group_x 0
      set group_y 0
      foreach iterm $group {
        lassign [location_of $iterm] x y
        set group_x [expr {$group_x + $x / double([llength $group])}]
        set group_y [expr {$group_y + $y / double([llength $group])}]
      }
      if {abs($group_x - $above_x) + abs($group_y - $above_y) > 150 * $dbu} continue
      set inst [buffer_pins $group sg13g2_buf_8 skew_trim_[incr ::trim_count]]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $above
      dict incr added [$above getName]
      incr groups
    }
  }
  puts [format "skew trim %s: mean %.3f ns, %d registers moved to a nearer leaf, %d early registers buffered, %d late groups on leaves of their own" \
    $clock_name $clock_mean $moved $buffered $groups]
}

foreach clock_name {clk_dsp clk_fab} {
  trim_skew $clock_name 0.15 1
  trim_skew $clock_name 0.12 0
}

# Trim buffers whose registers all moved on in the second pass
foreach inst [$block getInsts] {
  if {![string match skew_trim_* [$inst getName]]} continue
  set trim_net [[$inst findITerm X] getNet]
  if {[llength [$trim_net getITerms]] == 1 && [llength [$trim_net getBTerms]] == 0} {
    puts "removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $trim_net
  }
}

# CAPTURE SRAM TAPS
# Each SRAM clock pin joins the buffered, ungated clk_dsp net within 700 um whose arrival, with 0.2 ns a
# millimetre of wire, is nearest the registers' mean less the lead. The SRAMs stand in the north row, away from
# the tree's middle levels, so nearer nets are either early trunk levels or late leaves.
refresh
set register_mean [mean_of [flop_latencies clk_dsp]]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match *dsp_clk* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] > 8} continue
  lappend taps $net [latency [get_pins [$inst getName]/X] clk_dsp] [$inst getLocation]
}
if {$sram_reference eq "driving"} {
  foreach {pin time} [flop_latencies clk_dsp] {
    set flop_time([get_full_name $pin]) $time
  }
}
foreach iterm $sram_pins {
  lassign [location_of $iterm] pin_x pin_y
  set reference_mean $register_mean
  if {$sram_reference eq "driving"} {
    set port [string index [[$iterm getMTerm] getName] 0]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction==input"] {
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
    if {[llength $driver_times] > 0} {
      set reference_mean [expr {[tcl::mathop::+ {*}$driver_times] / [llength $driver_times]}]
    }
  }
  set best ""
  set best_cost 1e9
  foreach {net time location} $taps {
    if {$time eq ""} continue
    set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
    if {$distance > 700} continue
    set cost [expr {abs($time + $distance * 0.0002 - ($reference_mean - $sram_lead))}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_time $time
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "SRAM tap: %s/%s on %s at %.3f ns and %.0f um, registers' mean %.3f ns, aimed from %.3f ns" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_time $best_distance $register_mean \
    $reference_mean]
}

# CLK_DSP TRUNK
# The root buffer at the mux splits the clock between the register tree and an H-shaped trunk to the four slice
# pins, with a tap between each pair of slices and a drop above each pin.
lassign [$dsp_mux getLocation] mux_x mux_y
set root [buffer_net $dsp_net $trunk_buffer clk_dsp_root $mux_x [expr {$mux_y - [um 7.56]}]]
set split_net [[$root findITerm X] getNet]
set register_chain [buffer_net $split_net $delay_buffer clk_dsp_registers_[incr trunk_count(clk_dsp_registers)] $mux_x [expr {$mux_y - [um 11.34]}]]
set register_net [[$register_chain findITerm X] getNet]

set pins_by_x [lsort -command {apply {{a b} {expr {[lindex [location_of $a] 0] - [lindex [location_of $b] 0]}}}} $slice_pins]
# The trunk runs 60 um above the slice pins, clear of the pin rows, where in run top_eco_3 the router took its
# western half round the congestion (1.4 times its span against 1.1 in the east, 0.22 ns more).
set trunk_y [expr {[lindex [location_of [lindex $pins_by_x 0]] 1] + [um 60.48]}]
set xs {}
foreach iterm $pins_by_x {
  lappend xs [lindex [location_of $iterm] 0]
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre [trunk $split_net $mux_x $mux_y $centre_x $trunk_y clk_dsp_trunk]
foreach {west east} $pins_by_x {
  set tap_x [expr {([lindex [location_of $west] 0] + [lindex [location_of $east] 0]) / 2}]
  set tap [trunk $centre $centre_x $trunk_y $tap_x $trunk_y clk_dsp_trunk]
  foreach iterm [list $west $east] {
    lassign [location_of $iterm] pin_x pin_y
    set leg [trunk $tap $tap_x $trunk_y $pin_x $trunk_y clk_dsp_trunk]
    set leg [trunk [$block findNet [$leg getName]] $pin_x $trunk_y $pin_x [expr {$pin_y + [um 7.56]}] clk_dsp_trunk]
    $iterm connect [$block findNet [$leg getName]]
  }
}

# BALANCE
# The slice pins are padded to lead the top's registers by the slice's own tree, so that both sets of
# registers meet; then the root chain brings them all to the target.
refresh
set register_mean [mean_of [flop_latencies clk_dsp]]
set pin_target [expr {$register_mean - $slice_dsp_mean}]
if {[pins_mean $slice_pins clk_dsp] > $pin_target} {
  pad_net [$register_net getName] {expr {[mean_of [flop_latencies clk_dsp]] - [pins_mean $slice_pins clk_dsp]}} \
    $slice_dsp_mean clk_dsp_registers
}
refresh
set pin_target [expr {[mean_of [flop_latencies clk_dsp]] - $slice_dsp_mean}]
pad_pins $slice_pins clk_dsp $pin_target clk_dsp_slice_pad
set dsp_root_count [pad_net [$dsp_net getName] {mean_of [flop_latencies clk_dsp]} $register_target clk_dsp_delay]

# LOOP-PORT FLOOR
# Each loop-port register under the floor gets a sg13g2_buf_2 of its own in front of its clock pin, twice at most.
# The routed wires and OCV bring the window's midpoint about 0.3 ns under this stage's late arrival.
if {$loop_clock_floor ne ""} {
  set floor_buffers 0
  for {set pass 0} {$pass < 2} {incr pass} {
    refresh
    dict for {pin time} [flop_latencies clk_dsp] {
      if {$time >= $loop_clock_floor} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {![string match u_loop_port.* [[$iterm getInst] getName]]} continue
      buffer_pins [list $iterm] sg13g2_buf_2 skew_trim_[incr ::trim_count]
      incr floor_buffers
    }
  }
  refresh
  set loop_times {}
  dict for {pin time} [flop_latencies clk_dsp] {
    if {[string match u_loop_port.* [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend loop_times $time
    }
  }
  puts [format "loop-port floor: %d buffers, registers now %.3f to %.3f ns against %.3f ns" $floor_buffers \
    [tcl::mathfunc::min {*}$loop_times] [tcl::mathfunc::max {*}$loop_times] $loop_clock_floor]
}

# CLK_FAB TRUNK
# A copy of the clk_dsp root chain, the same cells beside it, then buffers until the clk_fab registers meet the
# clk_dsp registers' mean.
lassign [$fab_mux getLocation] fab_x fab_y
set fab_root [buffer_net $fab_net $trunk_buffer clk_fab_root $fab_x [expr {$fab_y - [um 7.56]}]]
for {set index 1} {$index <= $dsp_root_count} {incr index} {
  set twin [$block findInst clk_dsp_delay_$index]
  lassign [$twin getLocation] x y
  buffer_net $fab_net $delay_buffer clk_fab_delay_$index [expr {$x + [um 9.6]}] $y
}
set fab_registers [[$fab_root findITerm X] getNet]
refresh
pad_net [$fab_registers getName] {mean_of [flop_latencies clk_fab]} [mean_of [flop_latencies clk_dsp]] clk_fab_registers

# CLOCK NETS
detailed_placement
refresh
report_clock_skew -corner slow

# PORT BUDGETS
# The constraints count the ports from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SETUP REPAIR
# Rebuffer chains go, and their paths are sized again without new buffers.
source flow/phase_detector/rebuffer_chains.tcl
repair_timing -setup -setup_margin $setup_margin_before_route -repair_tns 100
remove_rebuffer_chains 4
estimate_parasitics -placement
repair_timing -setup -sequence sizeup,swap -setup_margin $setup_margin_before_route -repair_tns 100
detailed_placement

# SCAN_CLK BRANCH
# In shift mode scan_clk reaches the north muxes straight from its pin, and the four clk_adc muxes in the south
# strip through a branch of its own down the channel between the middle slices. Each leg is padded to the latest,
# then the branch's root chain brings the slices' clk_adc pins the offset after their clk_dsp pins.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_legs {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux_adc*.u_cell [$inst getName]]} {
    lappend scan_legs [$inst findITerm A1]
  }
}
foreach iterm $scan_legs {
  $iterm disconnect
}

# Placement's repair buffers on the old scan_clk net that now drive nothing are removed.
proc prune {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    prune $out
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      puts "removed [$inst getName], which drove nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
  }
}
prune $scan_net
set port_box [$scan_port getBBox]
set scan_x [$port_box xCenter]
set scan_y [$port_box yMin]
set scan_root [new_buffer $trunk_buffer scan_clk_root $scan_x [expr {$scan_y - [um 15.12]}]]
[$scan_root findITerm A] connect $scan_net
set scan_branch [[$scan_root findITerm X] getNet]

set middle_west [[$block findInst u_slice1] getBBox]
set middle_east [[$block findInst u_slice2] getBBox]
set channel_x [expr {([$middle_west xMax] + [$middle_east xMin]) / 2}]
set strip_y [expr {[$middle_west yMin] - [um 7.56]}]
set bottom [trunk $scan_branch $channel_x [expr {$scan_y - [um 15.12]}] $channel_x $strip_y scan_clk_trunk]
set legs_by_x [lsort -command {apply {{a b} {expr {[lindex [location_of $a] 0] - [lindex [location_of $b] 0]}}}} $scan_legs]
foreach side [list [lreverse [lrange $legs_by_x 0 1]] [lrange $legs_by_x 2 3]] {
  set net $bottom
  set x $channel_x
  foreach iterm $side {
    lassign [location_of $iterm] mux_pin_x mux_pin_y
    set net [trunk $net $x $strip_y $mux_pin_x $strip_y scan_clk_trunk]
    set net [$block findNet [$net getName]]
    $iterm connect $net
    set x $mux_pin_x
  }
}

# Shift mode for the measurement only: scan_clk through every mux
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set adc_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend adc_pins [$inst findITerm clk_adc]
  }
}
refresh
set latest 0
foreach iterm $scan_legs {
  set latest [expr {max($latest, [latency [sta_pin $iterm] scan_clk])}]
}
pad_pins $scan_legs scan_clk $latest scan_clk_leg_pad
set adc_target [expr {[pins_mean $slice_pins scan_clk] + $scan_adc_offset}]
pad_net [$scan_branch getName] {pins_mean $adc_pins scan_clk} $adc_target scan_clk_delay
foreach iterm $adc_pins {
  puts [format "scan_clk at %s/clk_adc %.3f ns, at its clk_dsp %.3f ns" [[$iterm getInst] getName] \
    [latency [sta_pin $iterm] scan_clk] [latency [sta_pin [[$iterm getInst] findITerm clk_dsp]] scan_clk]]
}
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# SUPPLY PINS
global_connect

# REPORT
estimate_parasitics -placement
report_clock_skew -corner slow
stage_report cts

write_db $out/cts.odb
