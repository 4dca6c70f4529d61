source flow/common/load.tcl
source flow/phase_detector/setup.tcl
source flow/phase_detector/route.tcl
set ::clock_tree_built 1
load_stage $::env(IN)
source flow/common/report.tcl

set_routing_layers -signal Metal2-$route_top_layer -clock Metal2-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $out/route.guide

# FILL
# Filler cells only, placed before the router so that it sees them. Decap cells break Metal1 spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
# One call. Antenna diodes went in at global route, and any that the routed wires still need go in the ECO ahead
# of its router call, which reroutes only the nets that it touches.
detailed_route -output_drc $out/droute_drc.rpt -output_maze $out/droute_maze.log -verbose 1 \
  -drc_report_iter_step 10 -droute_end_iter $droute_last_pass
check_antennas -report_file $out/droute_antennas.rpt

# SUPPLY PINS
global_connect

# DATABASE
# Extraction and the timing report come in a session of their own, since extraction drops the router's patches.
write_db $out/route.odb
write_def $out/route.def
