# The top routes over the slices on Metal5 and TopMetal1, where the slices leave them free. With 65% of Metal2 and
# 50% of Metal3 held back, a trial global route overflowed by 17,832 over the centre slices of the first plan. On
# the lane top the stock engine with 30% held back on both used 38% of Metal2 and 34% of Metal3 but 4% of Metal4
# and 10% of Metal5 (run top_lanes_route_6); crowding Metal2 slows the detailed router, so half of Metal2 and 40% of
# Metal3 are held back, which moves wires up to the free layers.
set route_top_layer TopMetal1
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Every detailed-router call at this level reroutes the whole top from its guides. The routing stage ends after
# 15 passes and the ECO's call after 20, so that each writes a layout within its session (runs top_route_3 to 6).
# On the lane top the routing stage reached no violation in 7 passes, and the ECO's call left 77 in one dense spot
# of lane 0 after 10, still falling (run top_lanes_route_8).
set droute_last_pass 14
set eco_droute_last_pass 19

# WIDE SLICE SHAPES
# The detailed router skips the kit's wide-metal spacing (0.24 um beside a line wider than 0.195 um with a
# parallel run over 1 um, M4.e and M5.e) and keeps only the minimum of 0.21 um to the slice abstract. Sign-off's
# DRC of run top_eco_5 found 88 M5.e misses and one M4.e, each a top wire 0.215 um from a wide Metal5 or Metal4
# shape of a slice. Each such shape gets a routing obstruction 0.05 um larger on every side, once, before the
# first global route, so that the routers keep 0.26 um from it.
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
