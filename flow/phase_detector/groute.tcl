source flow/common/load.tcl
source flow/phase_detector/setup.tcl
source flow/phase_detector/route.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

# LAYERS
set_routing_layers -signal Metal2-$route_top_layer -clock Metal2-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
slice_wide_shape_keepouts

# The clock roots' non-default rule (double width and spacing) is dropped. In the first plan's tops the router gave
# it up net by net anyway, each time after another ten passes, at five minutes a pass round for every root net.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# The stock engine. On the first plan's congested tops the CUGR engine read setup at -0.947 ns where the stock
# engine's detours read -3.045 ns (runs top_route_4 and 5). On the lane top of run top_lanes_route_6 the stock
# engine routed the same database with no overflow in three passes (setup -0.580 ns), where CUGR left 477 of overflow
# (-0.466 ns). -allow_congestion only keeps the database for the diagnosis: the make rule stops on any overflow in
# the final congestion report, ahead of detailed routing.
global_route -guide_file $out/route.guide -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $out/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report groute_first

# ANTENNAS
# Diodes go in here, on the guides, and only the nets that get one are routed again. The slice's pins carry
# their gate and diffusion areas in its abstract, so the check sees the gates behind every slice input.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# SUPPLY PINS
global_connect

# REPORT
estimate_parasitics -global_routing
stage_report groute
write_guides $out/route.guide
write_db $out/groute.odb
