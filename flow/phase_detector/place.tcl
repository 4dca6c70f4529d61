source flow/common/load.tcl
source flow/phase_detector/setup.tcl
load_stage $::env(IN)
source flow/common/report.tcl

# BLOCKAGES AND SOUTH ROWS
# The placer counts every placement blockage as fixed area inside every fence, wherever the two stand (GPL-0305
# on the lanes' fences), and a fence without members stops it (GPL-0304). So the blockages of the channels and
# hold bands are taken out while the placer runs and put back afterwards. The rows south of the north strip (the
# channels and the south strip) go with them, since nothing that the placer moves belongs there: it filled them
# with logic otherwise, and the repeaters of that logic's nets over the slices could not be legalized (DPL-0036).
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set south_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $strip_bottom} {
    lappend south_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}

# GLOBAL PLACEMENT
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Not routability-driven: the slices block every layer, so the placer's congestion map reads them as overflow.
# The timing-driven passes keep their repair cells unless the lanes are fenced. Those cells join no fence, and
# with whole-lane fences they piled up outside them (GPL-0307, target density 1.72 there).
set keep_resize [expr {$lane_fences ? 0 : 1}]
global_placement -density $place_density -timing_driven -keep_resize_below_overflow $keep_resize \
  -pad_left 1 -pad_right 1

# FENCES
# The fences have placed their registers. Repeaters, repair buffers, the clock tree and the loop-port padding
# join no group and must be free to stand beside those registers, so the fences go before legalization.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

foreach saved $blockages {
  lassign $saved x0 y0 x1 y1 soft density
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  if {$soft} {
    $blockage setSoft
  }
}
foreach saved $south_rows {
  odb::dbRow_create $block {*}$saved
}

# PIN ORDER
# Only the east edge's loop-port pins move, at the floorplan's spacing rounded up to Metal3's track pitch.
source flow/phase_detector/pin_order.tcl
order_pins y {loop_*} 1.26 0.42 {*}[loop_pin_span]

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# PORT BUFFERS
# Every signal port meets one buffer of its own, so the level above sees one known load and drive at each pin.
# buffer_ports passes over inputs under case analysis, so the case is lifted while the buffers go in.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIE CELLS
# Synthesis left one tie cell for the reset pin of every flop without a reset; it is split near its loads.
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
source flow/phase_detector/tie_share.tcl
share_ties sg13g2_tiehi
share_ties sg13g2_tielo

# REPAIR AND LEGALIZE
# scan_en and test_mode are constant under the functional case analysis, which repair_design passes over, so the
# case is lifted here too. Left in place, their fanout was first repaired by the repeater step below, which allows
# only sg13g2_buf_16: scan_en took 738 of them (33,500 um2) in run top_lanes_route_3.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# REPEATERS
# Long nets are cut every max_wire_length by sg13g2_buf_16, whose input carries that much wire within the
# antenna ratio (derived in the flow note), so every other buffer and delay cell is kept out of this repair.
# scan_en and test_mode are constant under the functional case analysis, which repair_design passes over, so
# the case is lifted while they are repeated.
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}
set other_buffers {}
foreach cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {
  if {[get_name $cell] ne $repeater_cell} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use $other_buffers

set repeaters [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    $inst rename repeater_[incr count]
    dict incr repeaters [[$inst getMaster] getName]
  }
}
puts "repeater_: $count cells, $repeaters"
detailed_placement

# SETUP REPAIR
# Synthesis maps without a delay target, so the longest adders and decoders are sized here, on placed wires.
# Setup read 0.35 to 0.46 ns worse at global route than on placement parasitics at the hold stage, on the same
# lane adder and multiplier paths (runs top_lanes_route_5 and 6), so every repair before routing aims 0.4 ns high.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_before_route -repair_tns 100
detailed_placement
check_placement -verbose

# SUPPLY PINS
# Repair buffers and split tie cells come after the grid stage's global_connect, so their supply pins are joined here.
global_connect

# REPORT
estimate_parasitics -placement
stage_report place
report_long_wires 10

# Utilization outside the slice row, as at the floorplan
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set row_x0 [[$block getCoreArea] xMax]
set row_x1 [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    set row_x0 [expr {min($row_x0, [[$inst getBBox] xMin])}]
    set row_x1 [expr {max($row_x1, [[$inst getBBox] xMax])}]
    set row_height [$master getHeight]
  } else {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set core [$block getCoreArea]
set outside [expr {[$core dx] * double([$core dy]) - ($row_x1 - $row_x0) * double($row_height)}]
puts [format "place: utilization outside the slice row %.1f%%" [expr {100 * $used / $outside}]]

write_db $out/place.odb
