# OUTLINE
# Sizes are derived in the flow note; the row height is 3.78 um and the site 0.48 um.
set die_width 3628.56
set die_height 1814.40
set core_margin 9.6

# SLICES
# A row on the south side above the ADC strip
set slice_master phase_slice
set south_strip 15.12
# 62 sites, so that every slice stays on the site grid and the channels stay under 30 um
set slice_gap 29.76

# CAPTURE SRAMS
# Flat against the north edge, pins facing south, one above each slice
set capture_master RM_IHPSG13_2P_256x32_c2_bm_bist
set pin_band_width 20.0
set pin_band_density 40
set macro_halo 4.8

# GROUPS
# Instance prefixes of the registers of each group; %d stands for the lane.
set lane_prefixes {u_lane%d.}
set centre_prefixes {u_centre. u_ahb_slave. u_register_bridge.}
set loop_port_prefixes {u_loop_port.}
set fence_clearance 15.0
# The centre's fence is sized from its cells, with room for the placer's padding and the timing repair's cells.
set centre_density 0.45
set loop_band_depth 50.0

# PLACEMENT
set place_density 0.60
# Repeaters and the longest wire between them, in um, derived in the flow note
set repeater_cell sg13g2_buf_16
set max_wire_length 1400

# SCAN
set scan_chains {clk_dsp {16 17 18} clk_fab {19}}
