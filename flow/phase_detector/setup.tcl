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

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains {clk_dsp {16 17 18} clk_fab {19}}
