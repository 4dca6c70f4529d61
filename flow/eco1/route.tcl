source flow/common/load.tcl
source flow/phase_detector/setup.tcl
source flow/phase_detector/route.tcl
source flow/eco1/common.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
foreach corner $corner_names {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The ECO's nets stay below TopMetal1, which the sign-off configuration keeps frozen with TopMetal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/common/rc.tcl
eco_figures "patched"

# Nets that had wires when the stage began and have none now, which the router must route again
proc lost_wires {} {
  set lost {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" && [dict exists $::wired [$net getName]] && [$net getName] ni $::touched} {
      lappend lost [$net getName]
    }
  }
  if {[llength $lost]} {
    puts "eco1: [llength $lost] nets lost their wires and are routed again: $lost"
  }
  return $lost
}

proc read_list {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}
set touched [read_list $out/eco1_touched_nets.txt]
set clock_nets [read_list $out/eco_clock_nets.txt]

# HELD NETS
# Every other clock net and the nets of the loop-port registers, padding and port buffers keep their wires. The
# DEF before the stage and after it are compared net by net at the end. The router writes every net's wires back
# in its own encoding, so the database's wire records cannot tell a moved wire.
write_def $out/eco1_route_start.def
set held [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
  set keep [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[string match u_loop_port.* [[$iterm getInst] getName]]} {
      set keep 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match loop_* [$bterm getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    dict set held [$net getName] 1
  }
}
puts "eco1: [dict size $held] clock and loop-port nets held"

# HOLD
# Only the ECO's new paths miss hold. Delay cells and small buffers pad them, with the ECO's own prefix for the
# hold table, and each takes a run of filler beside its place.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}
set other_buffers {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
  if {[get_name $cell] ni $hold_cells} {
    lappend other_buffers [get_name $cell]
  }
}
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
set snapshot [instance_snapshot]
set start_snapshot $snapshot
set_dont_use [lsort -unique $other_buffers]
repair_timing -hold -hold_margin 0.02 -setup_margin 0.05 -max_buffer_percent 1
set hold_count 0
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $snapshot [$inst getName]]} {
    $inst rename eco1_hold_[incr hold_count]
    lappend new_cells [$inst getName]
  }
}
puts "eco1_hold_: $hold_count cells"
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "eco1: [llength $changed] cells resized by the hold repair: $changed"
set window_fill [place_in_filler $new_cells]
puts "eco1: [llength $window_fill] filler cells removed for hold cells"
legalize_new_cells $snapshot
eco_figures "hold repaired"

# TOUCHED NETS
# Nets with new pins, the clock leaves that gained a sink and the nets of the hold cells are routed again.
foreach inst [$block getInsts] {
  if {![string match eco1_hold_* [$inst getName]] && [$inst getName] ni $changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique [concat $touched $clock_nets]]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[dict exists $held $name]} {
    dict unset held $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets routed again"

# NEIGHBOURS OVER THE NEW CELLS
# Old wires on Metal1 and Metal2 across a new cell block its pins, and held there they boxed the new wires in: the
# router left 137 violations after six passes, falling by a few a pass (run eco1_route_2). Those nets are routed
# again with the touched ones, the held clock and loop-port nets aside.
set new_cells [read_list $out/eco1_new_cells.txt]
foreach inst [$block getInsts] {
  if {[string match eco1_hold_* [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
write_def $out/eco1_cells.def
set file [open $out/eco1_cells.txt w]
puts $file [join $new_cells \n]
close $file
exec python3 flow/eco1/over_cells.py $out/eco1_cells.def $out/eco1_cells.txt $out/eco1_over_cells.txt $cell_lef >@ stdout
file delete $out/eco1_cells.def
set release {}
foreach name [read_list $out/eco1_over_cells.txt] {
  if {$name ni $touched && ![dict exists $held $name]} {
    lappend release $name
  }
}
foreach name $release {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched [lsort -unique [concat $touched $release]]
puts "eco1: [llength $release] nets over the new cells routed again"

# GLOBAL ROUTE
# One global route of the whole top gives every net guides and leaves every wire in place. The incremental global
# router gave no guides to the nets that the patch stage had made in a session of its own, and the detailed router
# left all of them unrouted (run eco1_route_10).
global_route -allow_congestion
set touched [lsort -unique [concat $touched [lost_wires]]]

# ROUTE
# The router routes every net that has guides, and the database keeps the guides of the first routing. Only the
# touched nets keep theirs, so that every other net stands as it is routed.
set cleared 0
foreach net [$block getNets] {
  if {[$net getName] in $touched || [llength [$net getGuides]] == 0} continue
  $net clearGuides
  incr cleared
}
puts "eco1: guides of $cleared nets cleared"

# The first call stops where its violations level off (about 140 after six passes, run eco1_route_1), since the
# rest lie against held wires that only the neighbour rounds below can move.
detailed_route -output_drc $out/eco1_drc.rpt -verbose 1 -droute_end_iter 5

# NEIGHBOURS
# With every other net held, a new wire can be boxed in by an old one. The nets that the router's remaining
# violations name, and those with wires within 1 um of a violation, then 4 um and 10 um, are routed again with the
# touched ones, up to three rounds, except the held clock and loop-port nets. A rerouted net that gained a load
# once stayed boxed in beside a supply via array with only the 1 um ring free (run eco1_route_7).
proc violation_nets {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    # Names keep their escaped brackets, as the database holds them.
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        lappend names $name
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}
set neighbour_round 0
while {[file size $out/eco1_drc.rpt] > 0 && $neighbour_round < 3} {
  incr neighbour_round
  set release {}
  set boxes {}
  set channel [open $out/eco1_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes "$x0 $y0 $x1 $y1"
    }
  }
  close $channel
  set file [open $out/eco1_violations.txt w]
  puts $file [join $boxes \n]
  close $file
  write_def $out/eco1_cells.def
  exec env MARGIN_UM=[lindex {1 4 10} [expr {$neighbour_round - 1}]] python3 flow/eco1/over_cells.py $out/eco1_cells.def \
    $out/eco1_violations.txt $out/eco1_over_violations.txt $cell_lef >@ stdout
  file delete $out/eco1_cells.def
  foreach name [concat [violation_nets $out/eco1_drc.rpt] [read_list $out/eco1_over_violations.txt]] {
    if {[$block findNet $name] eq "NULL" || [[$block findNet $name] getSigType] in {POWER GROUND}} continue
    if {![dict exists $held $name] && $name ni $touched} {
      lappend release $name
    }
  }
  set release [lsort -unique $release]
  puts "eco1: neighbour round $neighbour_round, [llength $release] nets released: $release"
  if {[llength $release] == 0} break
  foreach name $release {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched [lsort -unique [concat $touched $release]]
  global_route -allow_congestion
  set touched [lsort -unique [concat $touched [lost_wires]]]
  foreach net [$block getNets] {
    if {[$net getName] ni $touched && [llength [$net getGuides]] > 0} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $out/eco1_drc.rpt -verbose 1 -droute_end_iter $eco_droute_last_pass
}
puts "eco1: [llength $touched] nets routed again in all"

# ANTENNAS
# The resizer's antenna repair legalizes its diodes among the filler and fails there, so each pin that the check
# names gets a diode on a run of filler beside it, and its net is routed again within its own guides, which reach
# the pin. The global router stays out of it: run again here it took the wires of 52 nets that no stage touched,
# six clock nets among them (run eco1_route_9).
set antenna_round 0
set diode_count 0
while {[check_antennas -report_file $out/eco1_antennas_round$antenna_round.rpt] > 0 && $antenna_round < 2} {
  incr antenna_round
  set diodes {}
  set diode_nets {}
  set channel [open $out/eco1_antennas_round[expr {$antenna_round - 1}].rpt]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} continue
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco1_antenna_[incr diode_count]]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend diodes [$diode getName]
    lappend diode_nets [$net getName]
  }
  close $channel
  set window_fill [concat $window_fill [place_in_filler $diodes]]
  foreach name [lsort -unique $diode_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched [lsort -unique [concat $touched $diode_nets]]
  foreach net [$block getNets] {
    if {[$net getName] ni $touched && [llength [$net getGuides]] > 0} {
      $net clearGuides
    }
  }
  puts "eco1: antenna round $antenna_round, [llength $diodes] diodes"
  detailed_route -output_drc $out/eco1_drc.rpt -verbose 1 -droute_end_iter $eco_droute_last_pass
}
check_antennas -report_file $out/eco1_antennas.rpt

# REFILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set before_fill [instance_snapshot]
filler_placement $fill_cells
set file [open $out/eco1_route.txt w]
foreach name $window_fill {
  puts $file "window_fill $name"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_fill $name]} {
    puts $file "refill $name"
  } elseif {![dict exists $start_snapshot $name]} {
    puts $file "added $name [[$inst getMaster] getName]"
  }
}
close $file
global_connect
eco_figures "routed"

write_db $out/eco1_route.odb
write_def $out/eco1_route.def

# HELD NETS AFTER ROUTING
set file [open $out/eco1_routed_nets.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file
exec python3 flow/eco1/held_check.py $out/eco1_route_start.def $out/eco1_route.def $out/eco1_routed_nets.txt >@ stdout
file delete $out/eco1_route_start.def
