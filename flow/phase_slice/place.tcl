source flow/common/load.tcl
source flow/phase_slice/setup.tcl
load_stage $::env(IN)
source flow/common/report.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
stage_report place

write_db $out/place.odb
