source flow/common/load.tcl
source flow/phase_detector/setup.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# WINDOW
# The controller's budgets count from its own registers at 4.0 ns, and ours may see clk_dsp from 3.7 to 4.3 ns.
# The SDC counts from our reference register R, so each path's slack is moved from its register's offset A - R
# to the worst end of the window, as the loop-port window check does:
#   output setup and input hold (registers late): window slack = slack - 0.3 + (A - R)
#   output hold and input setup (registers early): window slack = slack - 0.3 - (A - R)
# Setup is taken at the slow corner and hold at the fast one.
set window 0.3
set aim 0.1
set input_cap 0.3
set port_area_limit 90.0
set outputs [get_ports {loop_valid[*] loop_phase[*] loop_amplitude[*] loop_setpoint_ready}]
set inputs [get_ports {loop_setpoint_valid loop_setpoint_slice[*] loop_setpoint_phase[*]}]

set reference ""
foreach key [array names ::clock_arrival::chosen clk_dsp,*] {
  set reference $::clock_arrival::chosen($key)
}
if {$reference eq ""} {
  error "loop padding: the SDC set no reference register for clk_dsp"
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

# PIN ORDER
# Legalization after global placement and the clock tree moved the port buffers along the crowded band, so each
# pin again moves to face its port buffer, before the padding is sized and once more when the buffers are fixed.
source flow/phase_detector/pin_order.tcl
order_pins y {loop_*} 1.26 0.42 {*}[loop_pin_span]

# PORT BUFFERS
# Padding goes between the register and the port buffer, so the buffer keeps driving the pin and the port's net
# keeps the port's name. A port that buffer_ports left without a buffer is padded at its pin instead, with the
# pin's net kept on the pin.
proc port_buffer {port} {
  set bterm [$::block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      return [$driver getInst]
    }
  } else {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[lindex $loads 0] getInst]
    }
  }
  return ""
}

set buffered [dict create]
foreach port [concat $outputs $inputs] {
  set buffer [port_buffer $port]
  if {$buffer ne ""} {
    dict incr buffered [[$buffer getMaster] getName]
  }
}
puts "loop-port buffers: $buffered"
set port_buffer_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $buffered] 0]

# SITES
# Each padding cell gets a free site of its own near the line from its register to its port buffer and is held
# there while the cells around it are legalized, so that the chain's wires stay short. Legalized with the others,
# the cells of one chain stood up to 150 um apart in the crowded east end of the strip. Fixed cells, hard
# blockages, the loop-port registers, their port buffers and every held cell are taken as occupied.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set taken [dict create]

proc take {x0 y0 x1 y1} {
  foreach row $::rows {
    set row_y [lindex $row 0]
    if {$row_y >= $y1 || $row_y + $::row_height <= $y0} continue
    dict lappend ::taken $row_y [list $x0 $x1]
  }
}

proc free {x0 x1 row_y} {
  if {![dict exists $::taken $row_y]} {
    return 1
  }
  foreach span [dict get $::taken $row_y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc release {inst} {
  set box [$inst getBBox]
  set row_y [$box yMin]
  if {![dict exists $::taken $row_y]} return
  set spans [dict get $::taken $row_y]
  set index [lsearch -exact $spans [list [$box xMin] [$box xMax]]]
  if {$index >= 0} {
    dict set ::taken $row_y [lreplace $spans $index $index]
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Puts an instance on the nearest free site to x y and holds it there
proc hold_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set start [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      set x0 [expr {$start + $offset}]
      set cost [expr {$dy + abs($x0 - $x)}]
      if {[llength $best] && $cost >= [lindex $best 0]} break
      if {$x0 < $row_x0 || $x0 + $width > $row_x1} continue
      if {[free $x0 [expr {$x0 + $width}] $row_y]} {
        set best [list $cost $x0 $row_y $orient]
        break
      }
    }
  }
  if {![llength $best]} {
    error "loop padding: no free site near [$inst getName]"
  }
  lassign $best cost x0 row_y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x0 $row_y
  $inst setPlacementStatus FIRM
  take $x0 $row_y [expr {$x0 + $width}] [expr {$row_y + $::row_height}]
}

foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
    take {*}[box_of $inst]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# REGISTER LOADS
# An output register's Q also feeds its enable mux and the next scan flop, which can lie far from the pin, and a
# heavy Q net slows the port path about three times as much at the slow corner as at the fast one. Those loads go
# behind one buffer at the register (loop_split_N), so that the register drives only the port path.
foreach port [concat $outputs $inputs] {
  set buffer [port_buffer $port]
  if {$buffer eq ""} continue
  take {*}[box_of $buffer]
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set register [$driver getInst]
    take {*}[box_of $register]
  }
}

set split_count 0
foreach port $outputs {
  set buffer [port_buffer $port]
  if {$buffer eq ""} continue
  set net [[$buffer findITerm A] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lappend others $iterm
    }
  }
  set driver [$net getFirstOutput]
  if {![llength $others] || $driver eq "NULL"} continue
  set split [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] loop_split_[incr split_count]]
  set split_net [odb::dbNet_create $block loop_split_net_$split_count]
  hold_near $split {*}[[$driver getInst] getLocation]
  [$split findITerm A] connect $net
  [$split findITerm X] connect $split_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $split_net
  }
}
puts "loop-port registers: $split_count with their other loads behind a buffer"
detailed_placement

# PADDING CELLS
# Each candidate's delay is measured from the kit's Liberty at both corners, in a chain of its own kind ending on
# the port buffer, and taken with the SDC's 5% derates: early at the fast corner, late at the slow one. An
# inverter counts as a pair.
set candidates {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1
  sg13g2_inv_2}
set early 0.95
set late 1.05
set ::env(PADDING_CELLS) $candidates
set ::env(PORT_BUFFER) $port_buffer_cell
set ::env(WORK) $out
foreach corner {slow fast} {
  set ::env(CORNER) $corner
  set lines [split [exec sta -no_init -no_splash -exit flow/phase_detector/padding_cells.tcl 2>@1] \n]
  foreach line $lines {
    if {![string match "padding cell *" $line]} continue
    lassign [lrange $line 2 end] cell row_corner - chain_rise chain_fall - last_rise last_fall
    if {$corner eq "fast"} {
      set unit_fast($cell) [expr {$early * min($chain_rise, $chain_fall)}]
    } else {
      set unit_slow($cell) [expr {$late * max($chain_rise, $chain_fall)}]
    }
  }
}

set ranked {}
foreach cell $candidates {
  if {![info exists unit_fast($cell)] || ![info exists unit_slow($cell)]} {
    error "loop padding: no delay measured for $cell"
  }
  set master [[ord::get_db] findMaster $cell]
  set width [expr {[string match *_inv_* $cell] ? 2 : 1}]
  set unit_area($cell) [expr {$width * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend ranked [list $cell [expr {$unit_slow($cell) / $unit_fast($cell)}]]
}
foreach entry [lsort -real -index 1 $ranked] {
  lassign $entry cell ratio
  puts [format "padding unit %-22s fast %.4f ns, slow %.4f ns, ratio %.3f, %.1f um2" $cell $unit_fast($cell) \
    $unit_slow($cell) $ratio $unit_area($cell)]
}

# SIZING
# Each port gets the mix of units that brings both ends to the aim with the least area. Where no mix within the
# area limit does, it gets the mix whose worse end is best. Every cell also adds the wire to the next one, taken
# first from a placed trial of this top (about 0.03 ns fast and 0.12 ns slow for a cell moved 50 to 150 um by
# legalization) and later from the port's own chain. Counts are bounded so that the search stays small.
set unit_limit {sg13g2_dlygate4sd3_1 4 sg13g2_dlygate4sd2_1 1 sg13g2_dlygate4sd1_1 1 sg13g2_buf_1 2 sg13g2_buf_2 1
  sg13g2_inv_1 14 sg13g2_inv_2 6}
set default_wire {0.03 0.12}

proc unit_delay {cell corner wire} {
  set width [expr {[string match *_inv_* $cell] ? 2 : 1}]
  if {$corner eq "fast"} {
    return [expr {$::unit_fast($cell) + $width * [lindex $wire 0]}]
  }
  return [expr {$::unit_slow($cell) + $width * [lindex $wire 1]}]
}

proc search {hold setup slow_cap level counts fast slow area} {
  global unit_limit unit_area aim port_area_limit best search_fast search_slow
  if {$level == [llength $unit_limit] / 2} {
    if {$slow > $slow_cap + 1e-6} return
    set worse [expr {min($hold + $fast, $setup - $slow)}]
    set reached [expr {$worse >= $aim}]
    lassign $best best_reached best_worse best_area
    if {$reached && (!$best_reached || $area < $best_area - 1e-6)
        || !$reached && !$best_reached && ($worse > $best_worse + 1e-4
                                            || $worse > $best_worse - 1e-4 && $area < $best_area)} {
      set best [list $reached $worse $area $counts]
    }
    return
  }
  lassign [lrange $unit_limit [expr {2 * $level}] [expr {2 * $level + 1}]] cell limit
  for {set count 0} {$count <= $limit} {incr count} {
    set next_area [expr {$area + $count * $unit_area($cell)}]
    if {$next_area > $port_area_limit} break
    search $hold $setup $slow_cap [expr {$level + 1}] [concat $counts $count] \
      [expr {$fast + $count * $search_fast($cell)}] [expr {$slow + $count * $search_slow($cell)}] $next_area
  }
}

# Cells for a port, in chain order from the register
proc size_port {hold setup slow_cap wire} {
  global unit_limit best aim search_fast search_slow
  set best [list 0 -1e9 1e9 {}]
  if {min($hold, $setup) >= $aim} {
    return {}
  }
  foreach {cell limit} $unit_limit {
    set search_fast($cell) [unit_delay $cell fast $wire]
    set search_slow($cell) [unit_delay $cell slow $wire]
  }
  search $hold $setup $slow_cap 0 {} 0.0 0.0 0.0
  set cells {}
  foreach {cell limit} $unit_limit count [lindex $best 3] {
    set width [expr {[string match *_inv_* $cell] ? 2 : 1}]
    for {set unit 0} {$unit < $count * $width} {incr unit} {
      lappend cells $cell
    }
  }
  return $cells
}

# PADDING
# A chain of cells in front of the given load pins of a net, spread from the net's driver to the location given;
# returns the new cells
proc pad_loads {net loads cells x y} {
  set added {}
  set from $net
  lassign [list $x $y] start_x start_y
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] start_x start_y
  }
  set step 0
  foreach cell $cells {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] loop_pad_[incr ::pad_count]]
    set to [odb::dbNet_create $::block loop_pad_net_$::pad_count]
    set share [expr {double([incr step]) / ([llength $cells] + 1)}]
    hold_near $inst [expr {round($start_x + $share * ($x - $start_x))}] [expr {round($start_y + $share * ($y - $start_y))}]
    set output_pin [expr {[string match *_inv_* $cell] ? "Y" : "X"}]
    [$inst findITerm A] connect $from
    [$inst findITerm $output_pin] connect $to
    lappend added $inst
    set from $to
  }
  foreach load $loads {
    $load disconnect
    $load connect $from
  }
  return $added
}

# The same at an output pin with no port buffer: the driver moves to the first new net, and the last cell drives
# the pin's own net.
proc pad_pin {bterm cells x y} {
  set net [$bterm getNet]
  set inner [odb::dbNet_create $::block loop_pad_net_driver_[incr ::pad_count]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  return [pad_loads $inner [list $bterm] $cells $x $y]
}

proc pad_port {port cells} {
  if {![llength $cells]} {
    return {}
  }
  set bterm [$::block findBTerm [get_full_name $port]]
  set buffer [port_buffer $port]
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [um 10])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [um 4])}]
  if {$buffer ne ""} {
    lassign [$buffer getLocation] x y
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {$buffer eq ""} {
      return [pad_pin $bterm $cells $x $y]
    }
    set load [$buffer findITerm A]
    return [pad_loads [$load getNet] [list $load] $cells $x $y]
  }
  set net [$bterm getNet]
  if {$buffer ne ""} {
    set net [[$buffer findITerm X] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [pad_loads $net $loads $cells $x $y]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc window_figures {label slacks} {
  global outputs inputs aim
  foreach {group ports} [list outputs $outputs inputs $inputs] {
    set hold {}
    set setup {}
    set short_hold 0
    set short_setup 0
    foreach port $ports {
      if {![dict exists $slacks [get_full_name $port]]} continue
      lassign [dict get $slacks [get_full_name $port]] port_hold port_setup
      lappend hold $port_hold
      lappend setup $port_setup
      incr short_hold [expr {$port_hold < $aim}]
      incr short_setup [expr {$port_setup < $aim}]
    }
    puts [format "%s, %s: worst window slack, hold %.3f ns (fast), setup %.3f ns (slow); under %.2f ns: %d hold, %d setup" \
      $label $group [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup] $aim $short_hold $short_setup]
  }
}

set before [window_slacks]
window_figures "cts" $before

set chains [dict create]
set pad_count 0
foreach port [concat $outputs $inputs] {
  set name [get_full_name $port]
  if {![dict exists $before $name]} {
    error "loop padding: no timed path through $name"
  }
  lassign [dict get $before $name] hold setup
  set cap [expr {[lsearch -exact $inputs $port] >= 0 ? $input_cap : 1e9}]
  set cells [size_port $hold $setup $cap $default_wire]
  dict set chains $name [pad_port $port $cells]
}
detailed_placement
set padded [window_slacks]
window_figures "sized" $padded

# CORRECTION
# Legalization moves the cells apart, so each port still under the aim at either end is sized again from its
# measured ends, with the wire per cell that its own chain showed against the Liberty delays. It gets up to three
# changes a round: a unit added in front of the port buffer, or one cell swapped for another of its kind. Cells
# are never taken out, since the timer crashed (signal 11) on a later query after dbInst_destroy.
set kinds {{sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2}
  {sg13g2_inv_1 sg13g2_inv_2}}
set swaps {}
foreach kind $kinds {
  foreach from $kind {
    foreach to $kind {
      if {$from ne $to} {
        lappend swaps $from $to
      }
    }
  }
}

proc cell_delay {cell corner} {
  set width [expr {[string match *_inv_* $cell] ? 2.0 : 1.0}]
  return [expr {($corner eq "fast" ? $::unit_fast($cell) : $::unit_slow($cell)) / $width}]
}

proc port_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

# Wire per cell of a port's chain, from its ends before padding and now
proc chain_wire {name} {
  set insts [dict get $::chains $name]
  if {![llength $insts]} {
    return $::default_wire
  }
  lassign [dict get $::before $name] hold_before setup_before
  lassign [dict get $::padded $name] hold setup
  set fast 0.0
  set slow 0.0
  foreach inst $insts {
    set fast [expr {$fast + [cell_delay [[$inst getMaster] getName] fast]}]
    set slow [expr {$slow + [cell_delay [[$inst getMaster] getName] slow]}]
  }
  set count [llength $insts]
  return [list [expr {max(0.0, ($hold - $hold_before - $fast) / $count)}] \
    [expr {max(0.0, ($setup_before - $setup - $slow) / $count)}]]
}

for {set round 0} {$round < 12} {incr round} {
  set changed 0
  foreach port [concat $outputs $inputs] {
    set name [get_full_name $port]
    lassign [dict get $padded $name] hold setup
    if {min($hold, $setup) >= $aim} continue
    set input [expr {[lsearch -exact $inputs $port] >= 0}]
    set wire [chain_wire $name]
    lassign $wire wire_fast wire_slow
    for {set move 0} {$move < 3} {incr move} {
      set worse [expr {min($hold, $setup)}]
      if {$worse >= $aim} break
      set insts [dict get $chains $name]
      set spent 0.0
      foreach inst $insts {
        set spent [expr {$spent + [cell_delay [[$inst getMaster] getName] slow]}]
      }

      set best_gain 0.005
      set best_move {}
      foreach {cell limit} $unit_limit {
        set fast [unit_delay $cell fast $wire]
        set slow [unit_delay $cell slow $wire]
        if {$input && $spent + $::unit_slow($cell) > $input_cap} continue
        if {[port_area $insts] + $unit_area($cell) > $port_area_limit} continue
        set gain [expr {min($hold + $fast, $setup - $slow) - $worse}]
        if {$gain > $best_gain} {
          lassign [list $gain [list add $cell] $fast $slow] best_gain best_move best_fast best_slow
        }
      }
      foreach inst $insts {
        set from [[$inst getMaster] getName]
        foreach {swap_from swap_to} $swaps {
          if {$swap_from ne $from} continue
          set fast [expr {[cell_delay $swap_to fast] - [cell_delay $from fast]}]
          set slow [expr {[cell_delay $swap_to slow] - [cell_delay $from slow]}]
          if {$input && $spent + $slow > $input_cap} continue
          set gain [expr {min($hold + $fast, $setup - $slow) - $worse}]
          if {$gain > $best_gain} {
            lassign [list $gain [list swap $inst $swap_to] $fast $slow] best_gain best_move best_fast best_slow
          }
        }
      }
      if {![llength $best_move]} break

      if {[lindex $best_move 0] eq "add"} {
        set cell [lindex $best_move 1]
        set cells [expr {[string match *_inv_* $cell] ? [list $cell $cell] : [list $cell]}]
        dict lappend chains $name {*}[pad_port $port $cells]
      } else {
        set inst [lindex $best_move 1]
        lassign [$inst getLocation] x y
        release $inst
        $inst setPlacementStatus PLACED
        $inst swapMaster [[ord::get_db] findMaster [lindex $best_move 2]]
        hold_near $inst $x $y
      }
      set hold [expr {$hold + $best_fast}]
      set setup [expr {$setup - $best_slow}]
      puts [format "padding change %s: %s, expect hold %.3f ns, setup %.3f ns" $name \
        [lmap item $best_move {expr {[string match _* $item] ? [[$item getMaster] getName] : $item}}] $hold $setup]
      incr changed
    }
  }
  puts "padding round [expr {$round + 1}]: $changed changes"
  if {!$changed} break
  detailed_placement
  set padded [window_slacks]
  window_figures "round [expr {$round + 1}]" $padded
}

# SUPPLY PINS
# Joined before the padding is set dont_touch, since global_connect skips a dont_touch cell (ODB-0383); run
# top_lanes_route_2 left all 1,098 supply pins of its padding open that way.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  if {![string match loop_pad_* [$inst getName]] && ![string match loop_split_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "loop padding: $open_supplies supply pins of padding and split buffers are not connected"
  exit 1
}

# Later legalization moved the port buffers (hold repair took the worst output's setup end from -0.020 to
# -0.196 ns), so the padding and the split buffers stay fixed, the padding is kept from resizing, and each
# output's register and port buffer are fixed too. The split buffers stay free to resize, since hold repair
# stopped (RSZ-3009) on a register whose every load was dont_touch.
foreach inst [$block getInsts] {
  if {[string match loop_pad_* [$inst getName]] || [string match loop_split_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
  if {[string match loop_pad_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach port $outputs {
  set buffer [port_buffer $port]
  if {$buffer eq ""} continue
  $buffer setPlacementStatus FIRM
  set inst $buffer
  while {[set driver [[[$inst findITerm A] getNet] getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match loop_pad_* [$inst getName]]} break
  }
  $inst setPlacementStatus FIRM
}
check_placement -verbose
order_pins y {loop_*} 1.26 0.42 {*}[loop_pin_span]

# REPORT
set masters [dict create]
set pad_area 0.0
foreach inst [$block getInsts] {
  if {[string match loop_pad_* [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
    set pad_area [expr {$pad_area + [port_area [list $inst]]}]
  }
}
puts [format "loop_pad_: %d cells, %.0f um2, %s" [tcl::mathop::+ 0 {*}[dict values $masters]] $pad_area $masters]
window_figures "padded" $padded

set open {}
foreach port [concat $outputs $inputs] {
  set name [get_full_name $port]
  lassign [dict get $padded $name] hold setup
  set cells [lmap inst [dict get $chains $name] {string map {sg13g2_ ""} [[$inst getMaster] getName]}]
  puts [format "loop pad %-22s hold %6.3f ns, setup %6.3f ns, %s" $name $hold $setup [join $cells]]
  if {$setup < 0 || $hold < 0} {
    lappend open $name
  }
}
puts "loop-port window misses left: [llength $open]"

# PORT NETS
# Every port's net carries the port's name, so the netlists need no renaming afterwards.
foreach port [concat $outputs $inputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[[$bterm getNet] getName] ne [$bterm getName]} {
    puts "loop padding: [$bterm getName] is on net [[$bterm getNet] getName]"
    exit 1
  }
}

stage_report loop_padding
write_db $out/loop_padding.odb
