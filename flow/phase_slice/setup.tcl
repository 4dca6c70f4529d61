# OUTLINE
# Sizes are derived in the flow note; the row height is 3.78 um and the site 0.48 um.
set die_width 879.84
set die_height 1417.50
set core_margin 4.8

# MACROS
# History SRAM against the west edge with its pins east, table SRAM against the east edge with its pins west
set history_master RM_IHPSG13_1P_256x64_c2_bm_bist
set history_orient R90
set history_bottom 302.40
set table_master RM_IHPSG13_2P_256x32_c2_bm_bist
set table_orient R270
set table_top_gap 18.9

# Hold-cell band beside each pin edge, at low placement density
set pin_band_width 20.0
set pin_band_density 40
set macro_halo 4.8

# PINS
set south_span {300 580}
set north_span {180 700}

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains {clk_dsp {0 1 2} clk_adc {3}}
