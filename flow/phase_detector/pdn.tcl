source flow/common/load.tcl
source flow/phase_detector/setup.tcl
load_stage $::env(IN)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, sparse TopMetal1 straps that leave room for signals, TopMetal2 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# Their TopMetal1 straps are their supply pins, joined from the TopMetal2 straps above.
define_pdn_grid -name slice -macro -cells $slice_master -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# CAPTURE SRAMS
# Metal5 stripes across their upright Metal4 supply pins, joined to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $capture_master -grid_over_boundary -halo {4.8 4.8}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 9.0 -offset 4.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
