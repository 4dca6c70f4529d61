# ROUTER BOUND
# Every router call reroutes the whole top from its guides, and in run top_route_4 the call after the antenna
# round fell to one thread from its ninth pass on (24 minutes, then 1 hour 45 minutes a pass, 238 to 93
# violations). The ECO's call therefore ends after 10 passes.
set droute_last_pass 9

# ANTENNA DIODES
# repair_design has no extracted wires to read in the ECO (EST-0027, wire-load models), and in run top_eco_3 its
# 109 resized cells and the legalizer's moves around them had 2,266 nets rerouted round the congestion, which
# took setup from -3.608 to -8.357 ns. At this level its slot, between remove_fillers and the cells' repairs
# inside the incremental global route, places the antenna diodes of the routed layout instead. The snapshot of
# the ECO was taken before, so the diodes and any cell that the legalizer moved for them count as changed, and
# their nets are rerouted by the ECO's one router call.
proc repair_design {args} {
  global out
  puts "eco: repair_design is left out at this level, antenna diodes go in its place"
  if {![check_antennas_every_round -report_file $out/eco_antennas_routed.rpt]} {
    puts "eco: no antenna miss on the routed layout"
    return 0
  }
  repair_antennas -ratio_margin 10
  return 0
}

# SETUP BY SIZING
# On the extracted wires the worst setup paths run through small drivers on long nets (an a21oi_2 on 0.55 pF in
# the routed top of run top_route_5). Ahead of the hold repair, drivers on failing paths are sized up, and nothing
# else: a larger cell keeps its nets and their extracted wires, where a new buffer would only see wire-load
# models, and pin swaps would change connections that the ECO does not reroute.
proc repair_timing {args} {
  if {"-hold" in $args} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    # The resizer wants wire RC for its length limits (RSZ-0089), though the timing reads the extracted wires
    source flow/common/rc.tcl
    repair_timing_at_any_stage -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -setup_margin 0.05 -repair_tns 100
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr sized
      }
    }
    puts "eco: $sized cells sized up for setup"
  }
  return [repair_timing_at_any_stage {*}$args]
}

# LEGALIZATION
# Every unchanged cell is held in place while the new and resized ones are legalized, so that only their nets
# are routed again.
if {[info commands detailed_placement_any_cell] eq ""} {
  rename detailed_placement detailed_placement_any_cell
}
proc detailed_placement {args} {
  if {![info exists ::before]} {
    return [detailed_placement_any_cell {*}$args]
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::before $name]} continue
    if {[dict get $::before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "eco: [llength $held] unchanged cells held in place"
  set result [detailed_placement_any_cell {*}$args]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $result
}

# SLEW MISSES AT LOAD PINS
# A slew miss at a load pin comes from the load on its driver here, since the top's long nets cross the die. A
# buffer beside the load leaves the long wire on the driver: in a trial ECO on the routed top of run top_route_5,
# four such buffers left a slice output on 1.056 pF and 6.5 ns of slew, and setup fell to -4.050 ns there. At
# this level each net with a slew miss at a load therefore gets one larger buffer beside its driver instead, which
# then drives the whole net. A net driven by a top-level port keeps the buffer beside the load.
if {[info commands insert_buffer_as_asked] eq ""} {
  rename insert_buffer insert_buffer_as_asked
}
proc insert_buffer {args} {
  set index [lsearch -exact $args -load_pins]
  if {$index < 0} {
    return [insert_buffer_as_asked {*}$args]
  }
  set load [lindex $args [expr {$index + 1}]]
  set net [get_nets -of_objects $load]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return [insert_buffer_as_asked {*}$args]
  }
  set driver [lindex $drivers 0]
  if {[string match eco_pin_* [get_full_name [get_cells -of_objects $driver]]]} {
    puts "eco: [get_full_name $load] is behind a driver-side buffer already"
    return
  }
  set options [lreplace $args $index [expr {$index + 1}] -net $net]
  set cell_index [lsearch -exact $options -buffer_cell]
  lset options [expr {$cell_index + 1}] sg13g2_buf_8
  set location_index [lsearch -exact $options -location]
  lset options [expr {$location_index + 1}] [pin_location $driver]
  puts "eco: slew miss at [get_full_name $load] mended beside its driver [get_full_name $driver]"
  return [insert_buffer_as_asked {*}$options]
}
