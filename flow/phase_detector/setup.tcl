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
# Whole-lane fences cost about 5 ns of setup at placement and did not lower the crossings, so the lanes are
# left to the placer (runs top_lanes_place_5 to 9).
set lane_fences 0
# The band holds the loop-port registers, port buffers, split buffers and padding, about 18,000 um2 along the
# strip's 367 um of east edge. At 50 um deep it was full once padded, and the padding stage pushed 975 cells up to
# 227 um aside (run top_lanes_route_2), so it is 80 um deep.
set loop_band_depth 80.0

# PLACEMENT
set place_density 0.60
# Setup margin of the repairs at placement and at the clock tree: setup read 0.35 to 0.46 ns worse at global route
# than at the hold stage on the same paths (runs top_lanes_route_5 and 6), and 0.72 ns worse on the extracted
# routed wires than at the hold stage (-0.079 to -0.799 ns, run top_lanes_route_8).
set setup_margin_before_route 0.7
# Repeaters and the longest wire between them, in um, derived in the flow note
set repeater_cell sg13g2_buf_16
set max_wire_length 1400

# SCAN
set scan_chains {clk_dsp {16 17 18} clk_fab {19}}
