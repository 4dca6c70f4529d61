# TIMING VIEW FROM THE LEVEL'S OWN PATHS
# write_timing_model builds each arc from the latest path and its constraints from paths of its own choosing, at
# an ideal clock edge. Against flat timing of the routed slice that made the fast view's clock-to-output up to
# 0.076 ns late and its input hold slack up to 0.159 ns better, which hides hold misses at the level above.
# Here every table value of the written Liberty is measured again on the level's netlist and parasitics, as the
# level above times it: the clock ports at the slew of its clock trunk and the output loads at the table's own
# index points. Times count from the clock's arrival at the clock pin, since the level above times its own
# driver. Clock-to-output is measured without derates, since the level above derates the arc, and from
# the earliest path in the fast view and the latest in the others. Setup and hold at the inputs keep the
# derates, since the level above derates no constraint arc.

# Worst path end for a transition at a port, or ""
proc port_path_end {kind transition port clock} {
  if {$kind eq "output"} {
    set ends [find_timing_paths -from $clock -${transition}_to [get_ports $port] -path_delay $::view_side \
      -group_path_count 1]
  } else {
    set ends [find_timing_paths -${transition}_from [get_ports $port] -to $clock -path_delay $::check_side \
      -group_path_count 1]
  }
  return [lindex $ends 0]
}

proc path_end_arrival {end index} {
  return [get_property [lindex [get_property $end points] $index] arrival]
}

proc port_slew {port transition} {
  return [get_property [sta::find_pin $port] slew_max_$transition]
}

# Clock of each clock port
proc port_clocks {} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        dict set clocks [get_full_name $source] $clock
      }
    }
  }
  return $clocks
}

# Lines of the written Liberty, with the pins' related clocks and timing types
proc liberty_arcs {lines} {
  set arcs {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} continue
    if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type] && $pin ne ""} {
      lappend arcs [list $pin $related $type]
    }
  }
  return [lsort -unique $arcs]
}

# Arrival of the rising clock behind a clock port: the earliest over the pins of the port's net. OpenSTA keeps
# the driving cell's delay on the net's edges, so this holds that delay and the net's own short wire.
proc clock_port_arrival {port side} {
  set times {}
  set pins [[sta::find_pin $port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path ne "NULL" && $path ne ""} {
      lappend times [expr {[$path arrival] * 1e9}]
    }
  }
  $pins finish
  if {$times eq ""} {
    puts "error: no clock arrival behind port $port"
    exit 1
  }
  return [tcl::mathfunc::min {*}$times]
}

proc measure_view_tables {lib corner spef clock_driver} {
  global view_side check_side
  set view_side [expr {$corner eq "fast" ? "min" : "max"}]

  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set indices {}
  foreach line $lines {
    if {[regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> list]} {
      set indices [lmap value [split $list ,] {string trim $value}]
      break
    }
  }
  if {![llength $indices]} {
    puts "error: no load index in $lib"
    exit 1
  }

  # The level above drives the clock pins from its trunk and adds its own uncertainty.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {$port ne ""} {
        set_driving_cell -lib_cell $clock_driver -pin X $port
      }
    }
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }

  # Inputs, with the derates. Each constraint is the required time at the pin against the clock edge at the
  # clock port, so the constraints' own input delays drop out.
  set periods [dict create]
  foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
  }
  set values [dict create]
  set clocks [port_clocks]
  set arcs [liberty_arcs $lines]
  read_spef $spef
  foreach arc $arcs {
    lassign $arc pin related type
    if {![string match {*_rising} $type] || ![regexp {^(setup|hold)} $type -> check]} continue
    if {![dict exists $clocks $related]} continue
    set clock [dict get $clocks $related]
    set check_side [expr {$check eq "hold" ? "min" : "max"}]
    foreach transition {rise fall} {
      set end [port_path_end input $transition $pin $clock]
      if {$end eq ""} continue
      # The input's driving cell delay lies on the net's edge, as at the clock ports, so the data count from
      # the first pin behind the port.
      set at_pin [path_end_arrival $end 1]
      set slack [get_property $end slack]
      if {$check eq "hold"} {
        set constraint [expr {$at_pin - $slack - [clock_port_arrival $related max]}]
      } else {
        set constraint [expr {[dict get $periods [get_name $clock]] - $at_pin - $slack + [clock_port_arrival $related min]}]
      }
      dict set values [list $pin $type ${transition}_constraint] [list [format %.5f $constraint]]
    }
  }

  # Outputs at each index load, without derates
  unset_timing_derate
  foreach load $indices {
    set_load $load [all_outputs]
    read_spef $spef
    foreach arc $arcs {
      lassign $arc pin related type
      if {$type ni {rising_edge falling_edge}} continue
      if {![dict exists $clocks $related]} continue
      set clock [dict get $clocks $related]
      foreach transition {rise fall} {
        set end [port_path_end output $transition $pin $clock]
        if {$end eq ""} continue
        set delay [expr {[path_end_arrival $end end] - [clock_port_arrival $related $view_side]}]
        dict lappend values [list $pin $type cell_$transition] [format %.5f $delay]
        dict lappend values [list $pin $type ${transition}_transition] [format %.5f [port_slew $pin $transition]]
      }
    }
  }

  # Tables replaced in place
  set written {}
  set replaced 0
  set pin ""
  set type ""
  set table ""
  foreach line $lines {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table
    set key [list $pin $type $table]
    if {[regexp {^(\s*)values\s*\(} $line -> indent] && [dict exists $values $key]} {
      set numbers [dict get $values $key]
      if {$table in {cell_rise cell_fall rise_transition fall_transition} && [llength $numbers] != [llength $indices]} {
        puts "error: $pin $table measured at [llength $numbers] of [llength $indices] loads"
        exit 1
      }
      set line "${indent}values(\"[join $numbers ,]\");"
      incr replaced
    }
    lappend written $line
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $written \n]
  close $channel
  set slews [lmap port [dict keys $clocks] {format "%s %.3f ns" $port [port_slew $port rise]}]
  puts [format "timing view: %d tables measured again, %s clock-to-output, clock slew from %s: %s" $replaced \
    [expr {$view_side eq "min" ? "earliest" : "latest"}] $clock_driver [join $slews {, }]]
  return $replaced
}
