source flow/common/load.tcl
source flow/$level/setup.tcl
source flow/$level/route.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

set block [ord::get_db_block]

# LAYERS
# Metal2 and Metal3 carry most pin access, so they keep the most capacity in reserve.
set_routing_layers -signal Metal2-$route_top_layer -clock Metal2-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -guide_file $out/route.guide -congestion_iterations 50 \
  -congestion_report_file $out/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report groute_first

# REPAIR
# Setup is repaired where global-route parasitics show a miss. Hold cells made here carry the hold stage's
# prefix, so that the hold table counts them.
proc instance_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}
set other_buffers {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
  if {[get_name $cell] ni $hold_cells} {
    lappend other_buffers [get_name $cell]
  }
}
set other_buffers [lsort -unique $other_buffers]

# Slew and capacitance are repaired on global-route parasitics, which see the long nets that placement
# estimates missed, such as SRAM read data with antenna diodes on it.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 20
if {[sta::worst_slack -max -corner slow] < 0} {
  repair_timing -setup -setup_margin 0.02 -repair_tns 100
}
if {[sta::worst_slack -min -corner fast] < 0} {
  set before [instance_names $block]
  set_dont_use $other_buffers
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.02 -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $other_buffers
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename hold_route_[incr count]
    }
  }
  puts "hold_route_: $count cells"
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/groute_congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# SUPPLY PINS
global_connect

# REPORT
estimate_parasitics -global_routing
stage_report groute
write_guides $out/route.guide
write_db $out/groute.odb
