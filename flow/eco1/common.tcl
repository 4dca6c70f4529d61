proc eco_figures {label} {
  puts [format "eco1 %s: setup WNS %.3f ns (slow), hold WNS %.3f ns (slow), %.3f ns (fast), %d slew, %d capacitance misses" \
    $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc mean_place {places} {
  if {[llength $places] == 0} {
    return ""
  }
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Master and place of every instance
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

proc is_loop_port_register {inst} {
  return [expr {[string match u_loop_port.* [$inst getName]] && [[$inst getMaster] isSequential]}]
}

# Leaf nets of a clock under buffers and inverters, with their sinks
proc clock_leaves {root} {
  set leaves {}
  set work [list $root]
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc nearest_leaf {root location} {
  lassign $location x y
  set best ""
  set best_distance 1e30
  foreach leaf [clock_leaves $root] {
    lassign $leaf net sinks
    if {[llength [$net getITerms]] - 1 >= 8 || ![string match clknet_leaf_* [$net getName]]} continue
    set loop_port 0
    foreach inst $sinks {
      if {[is_loop_port_register $inst]} {
        set loop_port 1
      }
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {!$loop_port && $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# The nearest stitched flop on an ungated leaf of the same clock, outside the loop port and not a
# synchronizer's first stage
proc nearest_chain_flop {inst} {
  set block [ord::get_db_block]
  set clock [[$inst findITerm CLK] getNet]
  set driver [[$clock getFirstOutput] getInst]
  set root $clock
  while {[regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
    set root [[$driver findITerm A] getNet]
    set driver [[$root getFirstOutput] getInst]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach leaf [clock_leaves $root] {
    foreach flop [lindex $leaf 1] {
      if {$flop eq $inst || [is_loop_port_register $flop] || [string match *stage1* [$flop getName]]} continue
      if {[string match eco1_* [$flop getName]] || [$flop findITerm SCD] eq "NULL"} continue
      if {[[$flop findITerm SCD] getNet] eq "NULL"} continue
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $flop
      }
    }
  }
  if {$best eq ""} {
    puts "eco1: no chain flop near [$inst getName]"
    exit 1
  }
  return $best
}

# Filler runs by row: each run is a list of start, end and the fillers that make it up, in database units
proc filler_runs {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    set ::row_orient([$box yMin]) [$inst getOrient]
  }
  set runs [dict create]
  dict for {y fillers} $rows {
    set list {}
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 inst
      if {[llength $run] && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $inst]]
      } else {
        if {[llength $run]} {
          lappend list $run
        }
        set run [list $x0 $x1 [list $inst]]
      }
    }
    lappend list $run
    dict set runs $y $list
  }
  return $runs
}

# Spans of each row under the clock and loop-port nets' Metal1 and Metal2 wires, which stay held, so that no new
# cell's pin lands where only moving them would reach it
proc held_spans {runs} {
  set block [ord::get_db_block]
  set out $::out
  write_def $out/eco1_held.def
  exec python3 flow/eco1/held_wires.py $out/eco1_held.def $out/eco1_held.txt >@ stdout
  file delete $out/eco1_held.def
  set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set rows [lsort -integer [dict keys $runs]]
  set spans [dict create]
  set channel [open $out/eco1_held.txt]
  while {[gets $channel line] >= 0} {
    lassign $line x0 y0 x1 y1
    set index [expr {max(0, [lsearch -integer -sorted -bisect $rows [expr {$y0 - $row_height}]])}]
    foreach y [lrange $rows $index end] {
      if {$y > $y1} break
      if {$y + $row_height > $y0} {
        dict lappend spans $y [list $x0 $x1]
      }
    }
  }
  close $channel
  return $spans
}

# Each new cell takes the free sites nearest its aim that are filled by a run of filler cells as wide as it is,
# and only those fillers go. Widest cells are placed first.
proc place_in_filler {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set runs [filler_runs]
  set held [held_spans $runs]

  # Free spans of each row: filler runs less the held wires, each with the fillers of its run
  set free [dict create]
  dict for {y list} $runs {
    set taken [expr {[dict exists $held $y] ? [dict get $held $y] : {}}]
    set spans {}
    foreach run $list {
      lassign $run x0 x1 fillers
      foreach span [free_spans $x0 $x1 $taken] {
        lappend spans [concat $span [list $fillers $x0]]
      }
    }
    dict set free $y $spans
  }
  set rows [dict keys $free]

  set removed {}
  set order {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend order [list [[$inst getMaster] getWidth] $name]
  }
  foreach item [lsort -integer -decreasing -index 0 $order] {
    lassign $item width name
    set inst [$block findInst $name]
    lassign [$inst getLocation] aim_x aim_y
    set best ""
    set best_distance 1e30
    set by_distance {}
    foreach y $rows {
      lappend by_distance [list [expr {abs($y - $aim_y)}] $y]
    }
    foreach row [lsort -integer -index 0 $by_distance] {
      lassign $row row_distance y
      if {$row_distance > $best_distance} break
      set index 0
      foreach span [dict get $free $y] {
        lassign $span f0 f1 fillers run_x
        # Held wires end off the site grid, so a span is cut back to whole sites of its run.
        set f0 [expr {$run_x + (($f0 - $run_x + $site - 1) / $site) * $site}]
        if {$f1 - $f0 >= $width} {
          set x [expr {min(max($aim_x, $f0), $f1 - $width)}]
          set x [expr {$f0 + (($x - $f0) / $site) * $site}]
          set distance [expr {abs($x - $aim_x) + $row_distance}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y $index]
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      puts "eco1: no filler run wide enough for $name"
      exit 1
    }
    lassign $best x y index
    set spans [dict get $free $y]
    lassign [lindex $spans $index] f0 f1 fillers run_x
    foreach filler_name $fillers {
      set filler [$block findInst $filler_name]
      if {$filler eq "NULL"} continue
      set box [$filler getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width} {
        lappend removed [$filler getName]
        odb::dbInst_destroy $filler
      }
    }
    set rest {}
    if {$x > $f0} {
      lappend rest [list $f0 $x $fillers $run_x]
    }
    if {$x + $width < $f1} {
      lappend rest [list [expr {$x + $width}] $f1 $fillers $run_x]
    }
    dict set free $y [lreplace $spans $index $index {*}$rest]
    $inst setOrient $::row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco1: %s placed %.1f um from its aim" $name [expr {$best_distance / double($dbu)}]]
  }
  return $removed
}

# Parts of a run not yet taken
proc free_spans {x0 x1 taken} {
  set spans [list [list $x0 $x1]]
  foreach span $taken {
    lassign $span t0 t1
    set next {}
    foreach free $spans {
      lassign $free f0 f1
      if {$t1 <= $f0 || $t0 >= $f1} {
        lappend next $free
        continue
      }
      if {$t0 > $f0} {
        lappend next [list $f0 $t0]
      }
      if {$t1 < $f1} {
        lappend next [list $t1 $f1]
      }
    }
    set spans $next
  }
  return $spans
}

# Every cell of the snapshot is locked while the new ones are legalized, and gets its status back after.
proc legalize_new_cells {snapshot} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set status [dict create]
  set aims [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      dict set aims $name [$inst getLocation]
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  set moved {}
  set worst 0.0
  dict for {name aim} $aims {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {(abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1])) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20} {
      lappend moved $name
      puts [format "eco1: %s legalized %.1f um from its aim" $name $distance]
    }
  }
  puts [format "eco1: %d new cells legalized, worst %.1f um from its aim" [dict size $aims] $worst]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 1] ne [$inst getLocation]} {
      puts "eco1: old cell $name moved"
      exit 1
    }
  }
  return $moved
}
