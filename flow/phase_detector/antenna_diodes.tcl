source flow/common/load.tcl
source flow/phase_detector/setup.tcl
source flow/phase_detector/route.tcl
set ::clock_tree_built 1
read_views
read_db $::env(IN)
read_sdc $::env(SDC)
set out $::env(OUT)

set block [ord::get_db_block]
set_routing_layers -signal Metal2-$route_top_layer -clock Metal2-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PINS
# Gates that the stricter antenna deck, which counts no protection but a diode, found over a ratio of 220 in the
# GDS of layout top_lanes_route_24, and that a diode on these pins cleared in a trial. OpenROAD's checker counts each
# net's driver diffusion and passes them. The deck's report names no net, so a gate inside a capture SRAM is
# named by the pin whose diode cleared it, and the lane register gets one on each of its two data inputs.
set diode_pins {
  u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[5]
  u_lane1.u_capture_buffer.u_sram.u_macro/A_ADDR[5]
  _42645_/A
  u_lane0.u_station.bus_wdata\[17\]$_DFF_P_/D
  u_lane0.u_station.bus_wdata\[17\]$_DFF_P_/SCD
}

remove_fillers
global_route -start_incremental

# DIODES
# A pin that the netlist no longer holds stops the stage, since the list belongs to one layout.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach pin [split [string trim $diode_pins]] {
  if {$pin eq ""} continue
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna_diodes: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna_diodes: no net on $pin"
  }
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master strict_antenna_[llength $diodes]]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Every other cell stays where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach diode $diodes {
  lassign [$diode getLocation] x y
  puts [format "antenna_diodes: %s at %.2f %.2f on %s" [$diode getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [[[$diode findITerm A] getNet] getName]]
}
global_route -end_incremental

# ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
detailed_route -output_drc $out/antenna_diodes_drc.rpt -verbose 1 -droute_end_iter $eco_droute_last_pass
check_antennas -report_file $out/antenna_diodes_antennas.rpt
global_connect

write_db $out/final.odb
write_def $out/final.def
