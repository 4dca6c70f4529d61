# The top routes over the slices on Metal5 and TopMetal1, where the slices leave them free. With 65% of Metal2 and
# 50% of Metal3 held back, a trial global route overflowed by 17,832 over the centre slices; with the reserves
# below it overflowed by 7,009 after three passes, so these go to the full run.
set route_top_layer TopMetal1
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# PASS LIMITS
# The full global route still overflowed after 20 passes of about 1.5 minutes each, over the centre slices where
# the engine and the register bank reach all four slices. At this level the routers are therefore bounded: global
# routing stops after 10 passes and leaves its overflow to the detailed router, which is bounded too (below), so
# that a layout is written whatever its state. The stage scripts are shared with the slice, so the bounds are
# added here, around the two commands.
if {[info commands global_route_unbounded] eq ""} {
  rename global_route global_route_unbounded
  rename detailed_route detailed_route_unbounded
}

# The clock roots' non-default rule (double width and spacing) is dropped here. The router gave it up net by net
# anyway, each time after another ten passes, which took a pass round of five minutes for every root net.
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
  }
  set index [lsearch -exact $args -congestion_iterations]
  if {$index >= 0} {
    lset args [expr {$index + 1}] 10
  }
  if {"-start_incremental" ni $args} {
    lappend args -allow_congestion
  }
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    lappend args -use_cugr
    slice_wide_shape_keepouts
  }
  global_route_unbounded {*}$args
}

# WIDE SLICE SHAPES
# The detailed router skips the kit's wide-metal spacing (0.24 um beside a line wider than 0.195 um with a
# parallel run over 1 um, M4.e and M5.e) and keeps only the minimum of 0.21 um to the slice abstract. Sign-off's
# DRC of run top_eco_5 found 88 M5.e misses and one M4.e, each a top wire 0.215 um from a wide Metal5 or Metal4
# shape of a slice. Each such shape gets a routing obstruction 0.05 um larger on every side, once, before the
# first full global route, so that the routers keep 0.26 um from it.
proc slice_wide_shape_keepouts {} {
  set block [ord::get_db_block]
  if {[llength [$block getObstructions]] > 0} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(0.05 * $dbu)}]
  set wide [expr {round(0.195 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::slice_master} continue
    if {[$inst getOrient] ne "R0"} {
      puts "error: slice_wide_shape_keepouts expects [$inst getName] unrotated, found [$inst getOrient]"
      exit 1
    }
    lassign [$inst getOrigin] x y
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {Metal4 Metal5}} continue
      if {min([$box getDX], [$box getDY]) <= $wide} continue
      odb::dbObstruction_create $block $layer [expr {$x + [$box xMin] - $grow}] [expr {$y + [$box yMin] - $grow}] \
        [expr {$x + [$box xMax] + $grow}] [expr {$y + [$box yMax] + $grow}]
      incr count
    }
  }
  if {$count == 0} {
    puts "error: no wide Metal4 or Metal5 shape found in the $::slice_master abstract"
    exit 1
  }
  puts "route: $count routing obstructions beside wide Metal4 and Metal5 slice shapes"
}

# GLOBAL ROUTER
# The stock engine's passes against the overflow drew some nets round the congested band: in run top_route_4 a
# register-bank write net reached 1.37 pF and a slew of 12 ns at a slice pin, and setup at global route read
# -3.045 ns (TNS -95.03 ns). From the same placement, the CUGR engine ended with a wire overflow of 4,995 in
# 11 seconds, setup read -0.947 ns (TNS -17.25 ns), and the detailed router went from its guides to 96
# violations in 11 passes and 28 minutes on 6 threads, where the stock engine's guides had 36 after 11 passes and
# 62 minutes on 7 threads. Full routes of the top therefore take CUGR. Incremental routes in the ECO keep the
# stock engine, as before.

# In run top_route_3 four passes a call left 1,420 violations (40,792, 12,773, 11,683, 1,420), and the call after
# the antenna round started again from 36,504 in the regions that were left open. Each call now gets up to 15
# passes, so that the first one closes, and still ends within the session. The ECO sets its own bound.
set droute_last_pass 14
proc detailed_route {args} {
  detailed_route_unbounded {*}$args -droute_end_iter $::droute_last_pass
}

# GLOBAL-ROUTE STAGE
# Repair on global-route parasitics reads the detours that the overflow forces. In run top_route_2 setup fell to
# -2.951 ns there, repair_design then ran 13 minutes without a repair, and in a later run antenna repair's reroute
# of 1,402 nets had not ended after 40 minutes. At this level the stage therefore only routes and writes the
# guides. Slew, capacitance and hold are repaired by the ECO on the extracted layout, and antennas after detailed
# routing, where the same commands run as at the slice.
foreach command {repair_design repair_timing repair_antennas} {
  if {[info commands ${command}_at_any_stage] eq ""} {
    rename $command ${command}_at_any_stage
  }
  proc $command {args} [format {
    if {[file tail [info script]] eq "groute.tcl"} {
      puts "groute: %1$s is left to a later stage at this level"
      return 0
    }
    return [%1$s_at_any_stage {*}$args]
  } $command]
}

# ANTENNA ROUNDS
# Each router call after an antenna round reroutes the whole top: in run top_route_4 the call after the routing
# stage's round started again from 27,636 violations and had not closed after 3 hours. At this level neither the
# routing stage nor the ECO takes a round after its router call. The diodes go into the ECO instead, ahead of its
# one router call. The loops still ask for a numbered report before each round, and each stage's last check,
# which writes the unnumbered report, still runs.
if {[info commands check_antennas_every_round] eq ""} {
  rename check_antennas check_antennas_every_round
}
proc check_antennas {args} {
  set index [lsearch -exact $args -report_file]
  if {$index >= 0 && [regexp {_([1-9])\.rpt$} [lindex $args [expr {$index + 1}]]]} {
    puts "antennas: no round after the router call at this level"
    return 0
  }
  return [check_antennas_every_round {*}$args]
}

# ECO STAGE
# The ECO is the one stage that sources this file with extracted wires (SPEF_PREFIX). Its own wrappers are kept in
# a file of their own, so that a change to them reruns the ECO alone.
if {[info exists ::env(SPEF_PREFIX)]} {
  source flow/phase_detector/eco.tcl
}
