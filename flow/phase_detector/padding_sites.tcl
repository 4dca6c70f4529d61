# The loop-port window's half width, and the padding masters that may replace each other
set window 0.3
set padding_kinds {{sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2}
  {sg13g2_inv_1 sg13g2_inv_2}}

# Window ends of one output, {hold setup} in ns
proc output_window {port} {
  set ends {}
  foreach {side corner late} {min fast 0 max slow 1} {
    set end [lindex [find_timing_paths -to $port -path_delay $side -corner $corner] 0]
    if {$end eq ""} {
      puts "eco: no timed path to [get_full_name $port]"
      exit 1
    }
    set launch [get_cells -of_objects [[[$end path] start_path] pin]]
    set clock_pin [get_pins -of_objects $launch -filter "is_register_clock"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side]
    set offset [expr {([$path arrival] - [$end target_clk_delay]) * 1e9}]
    lappend ends [expr {[$end slack] * 1e9 - $::window + ($late ? $offset : -$offset)}]
  }
  return $ends
}

# Padding cells of one output, from its port buffer back to the register
proc padding_chain {port} {
  set chain {}
  set net [[$::block findBTerm [get_full_name $port]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match loop_pad_* [$inst getName]]} {
      lappend chain $inst
    } elseif {[llength $chain] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Cells in the rows of the east band and 60 um west of it, by row, fill left out, so that a master is taken only
# onto free sites
set band_x0 1e12
foreach inst [$block getInsts] {
  if {[string match loop_pad_* [$inst getName]]} {
    set band_x0 [expr {min($band_x0, [[$inst getBBox] xMin])}]
  }
}
set band_x0 [expr {$band_x0 - 60 * $dbu}]
set row_height [expr {round(3.78 * $dbu)}]
set band_cells [dict create]
proc occupy {inst} {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    dict lappend ::band_cells $y $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getBBox] xMax] < $band_x0} continue
  occupy $inst
}
set band_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $band_x0} continue
  dict set band_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set band_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend band_blockages [$blockage getBBox]
  }
}

proc sites_free {inst x0 x1 y} {
  lassign [dict get $::band_rows $y] row_x0 row_x1
  if {$x0 < $row_x0 || $x1 > $row_x1} {
    return 0
  }
  set y1 [expr {$y + $::row_height}]
  if {[dict exists $::band_cells $y]} {
    foreach other [dict get $::band_cells $y] {
      if {$other eq $inst} continue
      set box [$other getBBox]
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && [$box yMin] < $y1 && [$box yMax] > $y} {
        return 0
      }
    }
  }
  foreach box $::band_blockages {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# Place {x y orient} for an instance that takes a master: its own sites, widened over free ones beside it, or the
# nearest other free sites within reach (in dbu, rows above and below too); "" where none is free. With away, only
# other sites count.
proc padding_site {inst master reach {away 0}} {
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set y [$box yMin]
  foreach x0 [list [$box xMin] [expr {[$box xMax] - $width}]] {
    if {!$away && [sites_free $inst $x0 [expr {$x0 + $width}] $y]} {
      return [list $x0 $y [$inst getOrient]]
    }
  }
  set best ""
  set rows [expr {$reach / $::row_height}]
  for {set row -$rows} {$row <= $rows} {incr row} {
    set row_y [expr {$y + $row * $::row_height}]
    if {![dict exists $::band_rows $row_y]} continue
    lassign [dict get $::band_rows $row_y] row_x0 row_x1 row_orient site
    set step [expr {($row_x0 - [$box xMin]) % $site}]
    set start [expr {[$box xMin] + $step - ($reach / $site + 1) * $site}]
    for {set x0 $start} {$x0 <= [$box xMin] + $reach} {incr x0 $site} {
      set distance [expr {abs($x0 - [$box xMin]) + abs($row_y - $y)}]
      if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 0])} continue
      if {$away && $row_y == $y && $x0 < [$box xMax] && $x0 + $width > [$box xMin]} continue
      if {[sites_free $inst $x0 [expr {$x0 + $width}] $row_y]} {
        set best [list $distance $x0 $row_y $row_orient]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lrange $best 1 end]
}

proc place_padding {inst master place} {
  lassign $place x y orient
  set kept [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
}
