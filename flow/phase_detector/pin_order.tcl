# PIN ORDER
# The pins are placed at the floorplan, before any cell, so their order along an edge is arbitrary. The loop-port
# port buffers of run top_lanes_route_3 stood on average 125 um along the east edge from their own pins (19,077 um
# for 152 pins), and the router's guides ran 1.7 times the Metal4 tracks in the last gcell column, beside the pins.
# The pins also stood bunched at the south end of their span (1,464 to 1,655 um of 1,462 to 1,785 um), below most
# of their cells. After global placement each pin of a group moves along its edge to face its own cells, on the
# track grid and inside the span given, which is the one that the floorplan gave the group.

# Mean position, along the edge's axis, of the cells on the pin's net
proc pin_cell_position {bterm axis} {
  set sum 0.0
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$axis eq "y"} {
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc order_pins {axis patterns spacing pitch span_lo span_hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($spacing * $dbu)}]
  set grid [expr {round($pitch * $dbu)}]
  set pins {}
  set lo [expr {$grid * int(ceil($span_lo * $dbu / $grid))}]
  set hi [expr {$grid * int(floor($span_hi * $dbu / $grid))}]
  set before 0.0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      puts "error: order_pins expects one box on pin $name"
      exit 1
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set slot [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set position [pin_cell_position $bterm $axis]
    if {$position eq ""} continue
    set before [expr {$before + abs($slot - $position)}]
    lappend pins [list $name $position [[$box getTechLayer] getName] [$box getDX] [$box getDY] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $pins] == 0} {
    puts "error: order_pins found no pin of $patterns"
    exit 1
  }
  if {($hi - $lo) < ([llength $pins] - 1) * $step} {
    puts "error: order_pins: [llength $pins] pins do not fit between [expr {$lo / $dbu}] and [expr {$hi / $dbu}] um"
    exit 1
  }
  # Each pin goes to its cells' position on the track grid, inside the span, at least one spacing from the next; a
  # pass from each end keeps the spacing and the span.
  set pins [lsort -real -index 1 $pins]
  set count [llength $pins]
  set places {}
  foreach pin $pins {
    set want [expr {min(max(round([lindex $pin 1]), $lo), $hi)}]
    lappend places [expr {$lo + (($want - $lo) / $grid) * $grid}]
  }
  for {set i 1} {$i < $count} {incr i} {
    set floor [expr {[lindex $places [expr {$i - 1}]] + $step}]
    if {[lindex $places $i] < $floor} {
      lset places $i $floor
    }
  }
  set ceiling $hi
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    if {[lindex $places $i] > $ceiling} {
      lset places $i $ceiling
    }
    set ceiling [expr {[lindex $places $i] - $step}]
  }
  set after 0.0
  foreach pin $pins place $places {
    lassign $pin name position layer dx dy x y
    set after [expr {$after + abs($place - $position)}]
    if {$axis eq "y"} {
      set y $place
    } else {
      set x $place
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  }
  puts [format "order_pins %s: %d pins, distance from pin to its cells along the edge %.0f um before, %.0f um after" \
    $patterns $count [expr {$before / $dbu}] [expr {$after / $dbu}]]
}

# Span of the east edge that the floorplan gives the loop-port pins: the north strip less 20 um at each end
proc loop_pin_span {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
  }
  return [list [expr {$strip_bottom / double($dbu) + 20}] [expr {[[$block getCoreArea] yMax] / double($dbu) - 20}]]
}
