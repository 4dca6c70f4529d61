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
# Gates that the stricter antenna deck found over a ratio of 220 in the GDS of layout top_lanes_route_24. That deck
# counts a driver or a diode only on the metals that join it to the gate so far, where OpenROAD's checker counts
# each net's driver whatever metal joins it. The deck's report names no net. A gate inside a capture SRAM is named
# by the macro pin that its net reaches in the SRAM's own layout, and the lane register gets a diode on each of its
# two data inputs. A diode lands outside the SRAM's halo, 50 to 100 um from the pin, and on three address nets it
# joined the gate only from Metal4 up, so those pins get a repeater of their own and a short net.
set diode_pins {
  u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[5]
  u_lane1.u_capture_buffer.u_sram.u_macro/A_ADDR[5]
  _42645_/A
  u_lane0.u_station.bus_wdata\[17\]$_DFF_P_/D
  u_lane0.u_station.bus_wdata\[17\]$_DFF_P_/SCD
}
set repeater_pins {
  u_lane0.u_capture_buffer.u_sram.u_macro/A_ADDR[7]
  u_lane3.u_capture_buffer.u_sram.u_macro/A_ADDR[0]
  u_lane3.u_capture_buffer.u_sram.u_macro/A_ADDR[6]
}
# The lists belong to one layout. A release's antenna settings file (ANTENNA_SETTINGS) gives its own layout's lists
# as antenna_diode_pins and antenna_repeater_pins; release 1.4's top runs on the two above.
if {[info exists ::env(ANTENNA_SETTINGS)] && $::env(ANTENNA_SETTINGS) ne ""} {
  source $::env(ANTENNA_SETTINGS)
  set diode_pins $antenna_diode_pins
  set repeater_pins $antenna_repeater_pins
}

# A pin that the netlist no longer holds stops the stage, since the lists belong to one layout.
proc listed_pin {pin} {
  set cut [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna_repair: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna_repair: no net on $pin"
  }
  return $iterm
}

remove_fillers
global_route -start_incremental

# DIODES
set new_cells {}
foreach pin [split [string trim $diode_pins]] {
  if {$pin eq ""} continue
  set iterm [listed_pin $pin]
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] antenna_diode_[llength $new_cells]]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  lappend new_cells $diode
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# REPEATERS
foreach pin [split [string trim $repeater_pins]] {
  if {$pin eq ""} continue
  set iterm [listed_pin $pin]
  set net [$iterm getNet]
  set index [llength $new_cells]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] antenna_repeater_$index]
  set short [odb::dbNet_create $block antenna_repeater_net_$index]
  $iterm disconnect
  $iterm connect $short
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $short
  set box [$iterm getBBox]
  $repeater setLocation [$box xMin] [$box yMin]
  $repeater setPlacementStatus PLACED
  lappend new_cells $repeater
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

# Every other cell stays where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts [format "antenna_repair: %s at %.2f %.2f on %s" [$cell getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [[[$cell findITerm A] getNet] getName]]
}
global_route -end_incremental

# ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
detailed_route -output_drc $out/antenna_repair_drc.rpt -verbose 1 -droute_end_iter $eco_droute_last_pass
check_antennas -report_file $out/antenna_repair_antennas.rpt
global_connect

write_db $out/final.odb
write_def $out/final.def
