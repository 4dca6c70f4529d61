source flow/common/load.tcl
source flow/phase_slice/setup.tcl
load_stage $::env(IN)
source flow/common/report.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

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

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# SETUP REPAIR
# Synthesis maps without a delay target, so the longest adders and decoders are sized here, on placed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
check_placement -verbose

# SUPPLY PINS
# Repair buffers and split tie cells come after the grid stage's global_connect, so their supply pins are joined here.
global_connect

# REPORT
estimate_parasitics -placement
stage_report place

write_db $out/place.odb
